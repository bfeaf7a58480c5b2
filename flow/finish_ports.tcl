# ============================================================================
# finish_ports.tcl : router stubs between bond pads and pads removed
# ============================================================================

# Each port stands on its bond pad, which abuts the pad cell's pin. The
# router still bridges the two pins with short stubs, and extraction then
# stops on the port inside the bond pad's pin (ODB-0420). The stubs go, and
# the abutment joins each port net.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr removed
}
utl::info FLW 782 "Removed the router's wires from $removed port nets."
