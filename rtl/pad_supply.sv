// ============================================================================
// pad_supply.sv : core and IO supply pad cell wrapper
// ============================================================================

module pad_supply #(
  parameter string KIND = "VDD"
) ();

  // Supply pins are left out: they join the ring by abutment, and the
  // Liberty models that the sign-off simulations build have none.
  if (KIND == "VSS") begin : g_vss
    sg13g2_IOPadVss u_cell ();
  end else if (KIND == "IOVDD") begin : g_iovdd
    sg13g2_IOPadIOVdd u_cell ();
  end else if (KIND == "IOVSS") begin : g_iovss
    sg13g2_IOPadIOVss u_cell ();
  end else begin : g_vdd
    sg13g2_IOPadVdd u_cell ();
  end

endmodule
