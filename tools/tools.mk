# ============================================================================
# tools.mk : command lines of the synthesis and layout tools
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_TOOL    ?= gatesyn
LAYOUT_TOOL   ?= /usr/local/bin/laypnr
SIM_TOOL      ?= poppy
EQUIV_TOOL    ?= eqcheck
export FLOW_HOME ?= /opt/orfs/flow

PROJECT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SYNTH_DIR     := $(PROJECT_ROOT)/build/synth
FLOW_DIR      := $(PROJECT_ROOT)/build/flow
NETLIST       := $(SYNTH_DIR)/rishikesh_sync.v
FLOW_SDC      ?= $(PROJECT_ROOT)/constraints/func.sdc
FLOW_RESULTS  := $(FLOW_DIR)/results/ihp-sg13g2/rishikesh_sync/base

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

RTL_FILES := $(wildcard $(PROJECT_ROOT)/rtl/*.sv)

$(NETLIST): $(RTL_FILES) $(FLOW_SDC) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT_ROOT) && SYNTH_SDC=$(FLOW_SDC) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; false)
	@cat $(SYNTH_DIR)/cells.rpt | tail -6

.PHONY: synth
synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Each stage is called by its do- target, which runs it from the previous
# stage's saved database without the flow's own dependency checks.
# The tree builder fills in the ribs that the planning hook lays out; with
# no net list it would rebuild the whole tree from the clk root.
LAYOUT_CTS_ARGS = -sink_clustering_size 8 -max_skew 0 \
  -clk_nets {clock_rib_* clock_falling_* clock_output_* clock_gate* clock_spi}

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  SYNTH_NETLIST_FILES=$(NETLIST) \
  SDC_FILE=$(FLOW_SDC) \
  CTS_ARGS='$(LAYOUT_CTS_ARGS)'

.PHONY: layout-netlist layout-floorplan layout-place layout-placed layout-cts layout-route \
        layout-finish layout-eco

# One stage again from its predecessor's database, as in layout-step-3_4_place_resized.
layout-step-%:
	$(FLOW_MAKE) do-$*

layout-netlist: $(NETLIST)
	mkdir -p $(FLOW_DIR)
	$(FLOW_MAKE) do-yosys do-1_synth

layout-floorplan:
	$(FLOW_MAKE) do-floorplan

layout-place:
	$(FLOW_MAKE) do-place

layout-cts:
	$(FLOW_MAKE) do-cts

layout-route:
	$(FLOW_MAKE) do-route

layout-finish:
	$(FLOW_MAKE) do-finish do-gds

# The last repair starts from the routed layout and sign-off's timing run of
# it (ECO_SIGNOFF), with the slow corner's wires extracted with the metal
# fill where ECO_FILL names that run, and finishes in a flow variant of its
# own.
ECO_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/pre_eco
ECO_FILL    ?=
ECO_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/rishikesh_sync/eco

layout-eco:
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_base.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco ECO_SIGNOFF=$(abspath $(ECO_SIGNOFF)) \
	  ECO_FILL_PARASITICS=$(if $(ECO_FILL),$(abspath $(ECO_FILL))) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(FLOW_MAKE) FLOW_VARIANT=eco do-finish do-gds

# The readout ports timed in one and in two corners, on the base's final
# database with sign-off's parasitics and on the tree's with global
# routing's estimates, and in the last repair's view (the slow corner's
# wires with the fill as grounded shapes); record "Runs 72 to 74: spare
# cells, the data-net slew limit and the full rule deck", section 6. Needs
# make gds first.
PROBE_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/pre_eco/parasitics
PROBE_FILL    ?= $(PROJECT_ROOT)/build/fill_timing/pre_eco
PROBE_LOG     := $(PROJECT_ROOT)/build/checks/readout_probe.log
PROBE_RUN      = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PROBE_SDC=$(FLOW_SDC) \
  $(LAYOUT_TOOL) -no_splash -threads 4 -exit $(PROJECT_ROOT)/scripts/readout_probe.tcl

.PHONY: readout-probe
readout-probe:
	mkdir -p $(dir $(PROBE_LOG))
	( set -e; \
	  for corners in "slow fast" fast; do \
	    PROBE_CORNERS="$$corners" PROBE_ODB=$(FLOW_RESULTS)/6_final.odb \
	      PROBE_SPEF_slow=$(PROBE_SIGNOFF)/slow_1p08V_125C.spef \
	      PROBE_SPEF_fast=$(PROBE_SIGNOFF)/fast_1p32V_m40C.spef $(PROBE_RUN); \
	    PROBE_CORNERS="$$corners" PROBE_ODB=$(FLOW_RESULTS)/4_cts.odb $(PROBE_RUN); \
	  done; \
	  PROBE_CORNERS="slow fast" PROBE_ODB=$(FLOW_RESULTS)/6_final.odb \
	    PROBE_SPEF_slow=$(PROBE_FILL)/fill_slow_1p08V_125C.spef \
	    PROBE_SPEF_fast=$(PROBE_SIGNOFF)/fast_1p32V_m40C.spef $(PROBE_RUN) \
	) > $(PROBE_LOG) 2>&1; status=$$?; grep "^PROBE" $(PROBE_LOG); test $$status -eq 0

# Global routing alone on the base's tree database, with the flow's settings,
# with no reserve on TopMetal1, and without timing, or with the variants that
# scripts/grt_probe.tcl lists in GRT_PROBE_VARIANTS; record "Runs 72 to 74:
# spare cells, the data-net slew limit and the full rule deck", sections 7
# and 8. Needs make layout-cts first. Each variant must print its last line.
GRT_PROBE_LOG      := $(PROJECT_ROOT)/build/checks/grt_probe.log
GRT_PROBE_VARIANTS ?= flow tm1_whole untimed

.PHONY: grt-probe
grt-probe:
	mkdir -p $(dir $(GRT_PROBE_LOG))
	( set -e; \
	  for variant in $(GRT_PROBE_VARIANTS); do \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PROBE_SDC=$(FLOW_RESULTS)/4_cts.sdc \
	      PROBE_ODB=$(FLOW_RESULTS)/4_cts.odb PROBE_VARIANT=$$variant \
	      $(LAYOUT_TOOL) -no_splash -threads 4 -exit $(PROJECT_ROOT)/scripts/grt_probe.tcl; \
	  done \
	) > $(GRT_PROBE_LOG) 2>&1; status=$$?; \
	grep -E "^TopMetal1 +Vertical|GRT-9038\] Overflow of the first|GRT-9010|^Total  |^PROBE" $(GRT_PROBE_LOG); \
	test $$status -eq 0 && test $$(grep -c "^PROBE variant .* done" $(GRT_PROBE_LOG)) -eq $(words $(GRT_PROBE_VARIANTS))

layout-placed:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-netlist
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-place

# ----------------------------------------------------------------------------
# Scan shift simulation of the placed netlist
# ----------------------------------------------------------------------------

SCAN_DIR := $(PROJECT_ROOT)/build/scan/sim

.PHONY: scan-shift
scan-shift:
	python3 $(PROJECT_ROOT)/scripts/scan_shift_test.py \
	  --results $(FLOW_RESULTS) --work $(SCAN_DIR) \
	  --writer "$(LAYOUT_TOOL) -exit -no_init -threads 4" \
	  --simulator "$(SIM_TOOL) sim -nospecify --threads 4 --top scan_shift_tb -f"

# ----------------------------------------------------------------------------
# Scan shift simulation of the final netlist
# ----------------------------------------------------------------------------

# The chain report and order come from placement, where the chains are
# stitched. Later stages keep the flops and their order.
SCAN_FINAL_LAYOUT ?= $(ECO_RESULTS)
SCAN_FINAL_CHAINS ?= $(FLOW_RESULTS)
SCAN_FINAL_DIR    ?= $(PROJECT_ROOT)/build/scan/sim_final

.PHONY: scan-shift-final
scan-shift-final:
	test -f $(SCAN_FINAL_LAYOUT)/6_final.v
	python3 $(PROJECT_ROOT)/scripts/scan_shift_test.py \
	  --results $(SCAN_FINAL_CHAINS) --netlist $(SCAN_FINAL_LAYOUT)/6_final.v --work $(SCAN_FINAL_DIR) \
	  --simulator "$(SIM_TOOL) sim -nospecify --threads 2 --top scan_shift_tb -f"

# ----------------------------------------------------------------------------
# Presence of the team's tools
# ----------------------------------------------------------------------------

.PHONY: tools-check
tools-check:
	@status=0; for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null 2>&1 || { echo "required tool $$tool is not installed"; status=1; }; \
	done; exit $$status
