# ============================================================================
# finish_ports.tcl : router stubs between bond pads and pads removed
# ============================================================================

# Each port stands on its bond pad, which abuts the pad cell's pin. The
# routers leave the port nets alone while they are special, and they are
# plain nets again here. Any stub between the two pins goes, since
# extraction stops on the port inside the bond pad's pin (ODB-0420), and the
# abutment joins each port net.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    $net clearSpecial
  }
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr removed
}
utl::info FLW 782 "Removed the router's wires from $removed port nets."
