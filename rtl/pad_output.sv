// ============================================================================
// pad_output.sv : 16 mA output pad cell wrapper
// ============================================================================

module pad_output (
  input  logic core,
  output logic pad
);

  // Supply pins join the ring by abutment.
  sg13g2_IOPadOut16mA u_cell (
    .iovdd (),
    .iovss (),
    .vdd   (),
    .vss   (),
    .pad   (pad),
    .c2p   (core)
  );

endmodule
