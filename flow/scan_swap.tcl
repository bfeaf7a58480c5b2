# ============================================================================
# scan_swap.tcl : every reset flop becomes its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable is the core side of the scan_en pad.
set scan_enable NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm p2c] getNet]
  }
}
if {$scan_enable eq "NULL"} {
  utl::error FLW 711 "No core net behind the scan_en pad."
}

# The swap rebuilds each flop, since the scan twin has two more pins. Until
# the chains are stitched, each scan input takes the flop's own output, so a
# shift only holds the state.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^sg13g2_dfrbp} $master_name sg13g2_sdfrbp twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 712 "No scan twin $twin_name for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }

  set output [[$flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_q]
    [$flop findITerm Q] connect $output
  }
  [$flop findITerm SCD] connect $output
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

utl::info FLW 713 "Swapped $swapped flops for their scan twins."
