// ============================================================================
// pad_input.sv : input pad cell wrapper
// ============================================================================

module pad_input (
  input  logic pad,
  output logic core
);

  // Supply pins join the ring by abutment. The cell stays even where no
  // logic reads it yet (scan_en before scan insertion).
  (* keep *)
  sg13g2_IOPadIn u_cell (
    .iovdd (),
    .iovss (),
    .vdd   (),
    .vss   (),
    .pad   (pad),
    .p2c   (core)
  );

endmodule
