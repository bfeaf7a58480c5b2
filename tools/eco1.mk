# ============================================================================
# eco1.mk : synthesis and layout stage of ECO 1
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The netlist that the ECO's equivalence check compares against, and the
# source of the new registers' names. The layout does not use it.
ECO1_SYNTH_DIR := $(PROJECT_ROOT)/build/eco/synth
ECO1_NETLIST   := $(ECO1_SYNTH_DIR)/rishikesh_sync.v
ECO1_DESIGN    := $(PROJECT_ROOT)/build/eco/design.json

.PHONY: eco1-synth layout-eco1

eco1-synth:
	mkdir -p $(ECO1_SYNTH_DIR)
	cd $(PROJECT_ROOT) && SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(ECO1_SYNTH_DIR) \
	  SYNTH_SOURCES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))" \
	  $(SYNTH_TOOL) tools/synth.tcl > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(ECO1_SYNTH_DIR)/synth.log; false)
	@cat $(ECO1_SYNTH_DIR)/cells.rpt | tail -6

# ----------------------------------------------------------------------------
# Layout stage
# ----------------------------------------------------------------------------

# The stage starts from the base layout after its last repair, before fill,
# and finishes in a flow variant of its own. It lengthens the base's scan
# chains (ECO1_BASE_CHAINS), checks the new flops' names in the patched
# netlist (ECO1_NETLIST) and times the untouched nets on the base's whole
# sign-off run's parasitics (ECO1_PARASITICS), which must be there.
ECO1_RESULTS    := $(FLOW_DIR)/results/ihp-sg13g2/rishikesh_sync/eco1
ECO1_PARASITICS ?= $(PROJECT_ROOT)/build/signoff/rishikesh_sync/parasitics

layout-eco1:
	test -f $(ECO1_PARASITICS)/slow_1p08V_125C.spef && test -f $(ECO1_PARASITICS)/fast_1p32V_m40C.spef
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO_RESULTS)/5_route.odb $(ECO1_RESULTS)/5_route_base.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco1 ECO1_BASE_CHAINS=$(FLOW_RESULTS) ECO1_NETLIST=$(ECO1_NETLIST) \
	  ECO1_PARASITICS=$(abspath $(ECO1_PARASITICS)) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_5_eco1 run
	$(FLOW_MAKE) FLOW_VARIANT=eco1 do-finish do-gds
