# ============================================================================
# rishikesh_sync_eco1.toml : sign-off configuration of ECO 1
# ============================================================================

include = ["signoff/rishikesh_sync.limits.toml", "signoff/rishikesh_sync_common.toml"]
design  = "build/eco/design.json"
name    = "rishikesh_sync_eco1"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The patched RTL's own synthesis, and the ECO's layout with its fill
[files]
synth = "build/eco/synth/rishikesh_sync.v"
def   = "build/flow/results/ihp-sg13g2/rishikesh_sync/eco1/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/rishikesh_sync/eco1/6_final_filled.gds"

# ----------------------------------------------------------------------------
# Frozen: the base layout after its last repair
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/results/ihp-sg13g2/rishikesh_sync/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.line_test*", "u_readout.idle_phase*"]
reason = "the two flip-flops of the line test are new sinks of the clock tree, each on the leaf net of its neighbours"

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------
# From the plan's estimate of 40 to 70 logic cells. Each new cell brings one
# net, about 45 start nets gain or lose a pin (data and read-back inputs,
# address decode, chain ends, clock, reset and scan-enable leaves), and the
# rest is left for the router's detours around the new wires.
[[goal]]
figure = "cells_added"
max    = 70

[[goal]]
figure = "nets_rerouted"
max    = 150
