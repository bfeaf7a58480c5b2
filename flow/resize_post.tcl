# ============================================================================
# resize_post.tcl : reset tree, setup and slew repair before legalisation
# ============================================================================

# The flow repairs setup only after the clock tree. Long paths across the
# array leave the placement up to 15 ns short with ideal clocks, which
# misleads the tree and global routing, so they are repaired here first.
source [file join [file dirname [info script]] reset_tree.tcl]

estimate_parasitics -placement
repair_timing_helper -setup

# The data-net slew limit is held from here on. Set before the setup repair,
# it let that repair string three times the buffers and overfill the
# channels; the slew repair after it is cheaper.
source [file join [file dirname [info script]] slew_limit.tcl]
repair_design_helper

source [file join [file dirname [info script]] join_guides.tcl]
