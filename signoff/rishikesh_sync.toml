# ============================================================================
# rishikesh_sync.toml : sign-off configuration of the chip
# ============================================================================

include = ["signoff/rishikesh_sync.limits.toml", "signoff/rishikesh_sync_common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The layout after the last repair, with its fill; "-D variant=base -D
# stream=6_final" takes the routed layout before it, whose timing run the
# repair reads.
[vars]
variant = "eco"
stream  = "6_final_filled"

[files]
synth = "build/synth/rishikesh_sync.v"
def   = "build/flow/results/ihp-sg13g2/rishikesh_sync/$variant/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/rishikesh_sync/$variant/$stream.gds"
