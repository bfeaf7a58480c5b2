# ============================================================================
# fill_extract.tcl : routed-layout extraction with optional grounded fill
# ============================================================================

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

if {[catch {

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach lef [required FILL_LEFS] {
  read_lef [readable $lef]
}
read_def [readable [required FILL_DEF]]

set tech  [ord::get_db_tech]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill shapes as one ground net
# ----------------------------------------------------------------------------

# The extractor takes supply nets' special wires as grounded neighbours and
# as the planes above and below a wire, and it ignores the DEF's FILLS.
# The fill therefore goes in as a ground net, which bounds floating fill.
set boxes ""
if {[info exists ::env(FILL_BOXES)] && $::env(FILL_BOXES) ne ""} {
  set boxes [readable $::env(FILL_BOXES)]
}
if {$boxes ne ""} {
  if {[$block findNet fill_ground] ne "NULL"} {
    error "the layout already holds a net fill_ground"
  }
  set net [odb::dbNet_create $block fill_ground]
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]

  set handle [open $boxes]
  set count 0
  set layers {}
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} {
      error "$boxes: unparsed line '$line'"
    }
    lassign $line name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "$boxes: $name is no routing layer of the technology"
      }
      dict set layers $name $layer
    }
    odb::dbSBox_create $swire [dict get $layers $name] $x1 $y1 $x2 $y2 FILLWIRE
    incr count
  }
  close $handle
  if {$count == 0} {
    error "$boxes holds no fill shapes"
  }
  puts "FILL $count shapes on [llength [dict keys $layers]] layers"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

foreach {name ohms} [required FILL_CUTS] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no cut layer $name"
  }
  $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [readable [required FILL_RULES]]
write_spef [required FILL_SPEF]

} message]} {
  puts "ERROR: $message"
  exit 1
}
puts "EXTRACTED [required FILL_SPEF]"
