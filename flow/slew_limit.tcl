# ============================================================================
# slew_limit.tcl : slew limit on every net for the flow's repair
# ============================================================================

# The Liberty's own limit (2.5 ns at the slow corner) let repair leave
# single gates with 1.2 to 1.7 ns edges on paths that met timing. The
# specification's data-net limit holds every repair from here on; the SDC
# written after each stage carries it forward.
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
