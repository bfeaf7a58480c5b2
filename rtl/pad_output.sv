// ============================================================================
// pad_output.sv : 16 mA output pad cell wrapper
// ============================================================================

module pad_output (
  input  logic core,
  output logic pad
);

  // Supply pins are left out: they join the ring by abutment, and the
  // Liberty models that the sign-off simulations build have none.
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
