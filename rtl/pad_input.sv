// ============================================================================
// pad_input.sv : input pad cell wrapper
// ============================================================================

module pad_input (
  input  logic pad,
  output logic core
);

  // Supply pins are left out: they join the ring by abutment, and the
  // Liberty models that the sign-off simulations build have none. The cell
  // stays even where no logic reads it yet (scan_en before scan insertion).
  (* keep *)
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule
