# ============================================================================
# resize_post.tcl : reset tree and setup repair before legalisation
# ============================================================================

# The flow repairs setup only after the clock tree. Long paths across the
# array leave the placement up to 15 ns short with ideal clocks, which
# misleads the tree and global routing, so they are repaired here first.
source [file join [file dirname [info script]] reset_tree.tcl]

estimate_parasitics -placement
repair_timing_helper -setup

source [file join [file dirname [info script]] join_guides.tcl]
