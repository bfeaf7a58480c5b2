# ============================================================================
# Makefile : build, checks and sign-off of the chip
# ============================================================================

include tools/tools.mk
include tools/equiv.mk
include tools/netlist_sim.mk
include tools/views.mk
include tools/eco1.mk

CONFIG     := signoff/rishikesh_sync.toml
SIGNOFF    ?= signoff
PYTHON     ?= python3
JOBS       ?= 8
VENV       := build/venv
PLACED_DEF := $(FLOW_RESULTS)/3_place.def

.PHONY: test model-test bench layout layout-check early check-floorplan \
        placed-timing picture gds fill fill-timing clock-report congestion decap-capacitance \
        pinout pinout-check check-floorplan-routed ir-report current-density signoff clean \
        eco1-gds eco-bench eco-picture slew-report hit-spread spare-table eco-spare-map \
        spare-picture pad-ring-drc pad-ring-drc-bad-input

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: model-test bench layout layout-check equiv-place netlist-xcheck netlist-mbist \
      scan-shift early check-floorplan

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

$(VENV)/bin/pytest:
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pytest

model-test: $(VENV)/bin/pytest
	PYTHONDONTWRITEBYTECODE=1 $(VENV)/bin/python -m pytest -q -p no:cacheprovider tests/model

# ----------------------------------------------------------------------------
# Testbench, coverage and mutants on the RTL
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(JOBS)

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------

layout: layout-placed

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supply pins on the placed layout
layout-check:
	mkdir -p build/checks
	PLACED_DEF=$(PLACED_DEF) SDC_FILE=constraints/func.sdc \
	  openroad -no_splash -exit scripts/check_placed.tcl > build/checks/placed.log 2>&1; \
	  status=$$?; grep -E "CHECK|check_setup|not found|matches nothing" build/checks/placed.log; \
	  $(PYTHON) scripts/scan_sdc_log.py build/checks/placed.log && test $$status -eq 0

placed-timing:
	mkdir -p build/checks
	PLACED_DEF=$(PLACED_DEF) openroad -no_splash -exit scripts/placed_timing.tcl \
	  > build/checks/placed_timing.log 2>&1 || (tail -20 build/checks/placed_timing.log; false)
	grep -E "^(MODE|WNS|TNS|HOLD|PORT)" build/checks/placed_timing.log

early:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early -j $(JOBS)

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk

picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) LAYOUT_PNG=$(FLOW_DIR)/layout.png \
	  openroad -no_splash -gui scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS, outside CI
# ----------------------------------------------------------------------------

# The routed layout is timed by sign-off and filled, its wires are extracted
# once more with the fill as grounded shapes, and the last repair works on
# those parasitics and that run's slack. A timing run that fails on slack
# (exit 1) serves; one that cannot read the layout (exit 2) stops the build.
BASE_LAYOUT := build/flow/results/ihp-sg13g2/rishikesh_sync/base
ECO_LAYOUT  := build/flow/results/ihp-sg13g2/rishikesh_sync/eco

gds: layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-finish
	mkdir -p build/signoff
	$(SIGNOFF) run $(CONFIG) -D variant=base -D stream=6_final --only timing \
	  --out build/signoff/pre_eco -j $(JOBS) > build/signoff/pre_eco.log 2>&1 || test $$? -eq 1
	tail -3 build/signoff/pre_eco.log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) fill FILL_LAYOUT=$(BASE_LAYOUT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) fill-timing FILL_LAYOUT=$(BASE_LAYOUT) \
	  FILL_SIGNOFF=build/signoff/pre_eco FILL_TIMING=build/fill_timing/pre_eco FILL_REQUIRE=
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-eco ECO_SIGNOFF=build/signoff/pre_eco \
	  ECO_FILL=build/fill_timing/pre_eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) fill

# Metal and active fill, added to the routed GDS alone
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),/opt/eda/bin/python)
FILL_LAYOUT    ?= $(ECO_LAYOUT)

fill:
	$(KLAYOUT_PYTHON) scripts/metal_fill.py --gds $(FILL_LAYOUT)/6_final.gds \
	  --def $(FILL_LAYOUT)/6_final.def --out $(FILL_LAYOUT)/6_final_filled.gds

# Slack with the fill as grounded shapes against a sign-off run of the same
# layout; on the final layout every slack must stay met with it.
FILL_SIGNOFF ?= build/signoff/rishikesh_sync
FILL_TIMING  ?= build/fill_timing/final
FILL_REQUIRE ?= --require-met

fill-timing:
	mkdir -p $(dir $(FILL_TIMING))
	$(KLAYOUT_PYTHON) scripts/fill_timing.py $(FILL_LAYOUT) $(FILL_SIGNOFF) --out $(FILL_TIMING) \
	  --jobs 4 $(FILL_REQUIRE) > $(FILL_TIMING).log 2>&1 || (tail -20 $(FILL_TIMING).log; false)
	grep -A8 "^mode" $(FILL_TIMING).log

# Insertion delay and skew of every clock tree at each sink's active edge
FINAL_LAYOUT ?= $(ECO_LAYOUT)
CHECKS_DIR   ?= build/checks

clock-report:
	mkdir -p $(CHECKS_DIR)
	CLOCK_DEF=$(FINAL_LAYOUT)/6_final.def CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  openroad -no_splash -exit scripts/clock_tree_report.tcl \
	  > $(CHECKS_DIR)/clock_report.log 2>&1; status=$$?; cat $(CHECKS_DIR)/clock_report.log; \
	  test $$status -eq 0

# Slew of every data net at the slow corner on sign-off's parasitics, held
# to the specification's limit, the one the flow's repair works to
SLEW_LIMIT ?= $(shell sed -n 's/^export DATA_SLEW_LIMIT *= *//p' flow/config.mk)

slew-report:
	mkdir -p $(CHECKS_DIR)
	SLEW_DEF=$(FINAL_LAYOUT)/6_final.def SLEW_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  SLEW_LIMIT=$(SLEW_LIMIT) SLEW_REQUIRE=1 openroad -no_splash -exit scripts/slew_report.tcl \
	  > $(CHECKS_DIR)/slew_report.log 2>&1; status=$$?; \
	  grep -E "^(SLEW|BIN|WORST)" $(CHECKS_DIR)/slew_report.log; test $$status -eq 0

# Spread of the hit inputs' sampling offsets at the first synchronizer
# stages, by clk edge and corner, on sign-off's parasitics, held to the
# budget of the specification, section 12
HIT_SPREAD_LIMIT ?= 0.444

hit-spread:
	mkdir -p $(CHECKS_DIR)
	SPREAD_DEF=$(FINAL_LAYOUT)/6_final.def SPREAD_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  SPREAD_LIMIT=$(HIT_SPREAD_LIMIT) openroad -no_splash -exit scripts/hit_spread.tcl \
	  > $(CHECKS_DIR)/hit_spread.log 2>&1; status=$$?; \
	  grep -E "^(RANGE|HIT)" $(CHECKS_DIR)/hit_spread.log; test $$status -eq 0

# Global-route overflow of the base layout by area and layer, and its map
FLOW_REPORTS := build/flow/reports/ihp-sg13g2/rishikesh_sync/base
FLOW_LOGS    := build/flow/logs/ihp-sg13g2/rishikesh_sync/base

congestion:
	mkdir -p build/checks
	$(PYTHON) scripts/congestion_map.py --def $(PLACED_DEF) \
	  --report $(FLOW_REPORTS)/congestion_post_recover_power.rpt --log $(FLOW_LOGS)/5_1_grt.log \
	  --png build/checks/congestion.png

# Capacitance of the kit's decap cells, from their netlist and typical models
decap-capacitance:
	mkdir -p build/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit scripts/decap_capacitance.sp build/decap/
	cd build/decap && PDK=ihp-sg13g2 ngspice -b decap_capacitance.sp | grep farad

# The kit's main and extra rule decks on the I/O ring with the pad cells'
# own layout, which sign-off's rule check takes as black boxes; markers that
# the kit's cells give alone are listed and not counted (scripts/pad_ring_drc.py)
PAD_RING_GDS  ?= $(FINAL_LAYOUT)/6_final_filled.gds
PAD_RING_JOBS ?= 3

pad-ring-drc:
	mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) scripts/pad_ring_drc.py --gds $(PAD_RING_GDS) --out $(CHECKS_DIR)/pad_ring_drc \
	  --jobs $(PAD_RING_JOBS) > $(CHECKS_DIR)/pad_ring_drc.log 2>&1; status=$$?; \
	  grep -E "^(TILE|KIT|RULE|ERROR|TOTAL|PAD RING)" $(CHECKS_DIR)/pad_ring_drc.log; test $$status -eq 0

# The same check on a copy with a second array of cuts over one VDD pad's
# pin: it must find TV2.a in the tile of that pad
pad-ring-drc-bad-input:
	mkdir -p $(CHECKS_DIR)/pad_ring_bad
	$(KLAYOUT_PYTHON) scripts/pad_ring_bad_input.py $(PAD_RING_GDS) $(CHECKS_DIR)/pad_ring_bad/bad.gds
	$(KLAYOUT_PYTHON) scripts/pad_ring_drc.py --gds $(CHECKS_DIR)/pad_ring_bad/bad.gds \
	  --out $(CHECKS_DIR)/pad_ring_bad/run --only S3 --expect-rule TV2.a \
	  > $(CHECKS_DIR)/pad_ring_bad.log 2>&1; status=$$?; \
	  grep -E "^(TILE|RULE|ERROR|TOTAL|PAD RING)" $(CHECKS_DIR)/pad_ring_bad.log; test $$status -eq 0

# ----------------------------------------------------------------------------
# Full sign-off with the project's own scripts, outside CI
# ----------------------------------------------------------------------------

SIGNOFF_ARGS  ?=
SIGNOFF_OUT   ?= build/signoff/rishikesh_sync
PINOUT_DEF    ?= $(FINAL_LAYOUT)/6_final.def
PINOUT_RUN    ?= the final layout
PINOUT_SPEC   ?= doc/interface.rst
IR_REPORT_DIR ?= build/ir_report

# The committed pad table, generated from the final DEF
pinout:
	$(PYTHON) scripts/pinout.py $(PINOUT_DEF) --run "$(PINOUT_RUN)" --output doc/pinout.rst

pinout-check:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/pinout.py $(PINOUT_DEF) --interface $(PINOUT_SPEC) --output $(CHECKS_DIR)/pinout.rst

check-floorplan-routed:
	$(PYTHON) scripts/check_floorplan.py $(FINAL_LAYOUT)/6_final.def flow/config.mk

# Power groups, supply pad currents and static drop of the whole sign-off run
ir-report:
	mkdir -p $(IR_REPORT_DIR)
	$(PYTHON) scripts/ir_report.py $(SIGNOFF_OUT) $(FINAL_LAYOUT)/6_final.def \
	  --png $(IR_REPORT_DIR)/ir_map.png > $(IR_REPORT_DIR)/ir_report.txt \
	  || (cat $(IR_REPORT_DIR)/ir_report.txt; false)
	cat $(IR_REPORT_DIR)/ir_report.txt

# Current density of the supply grid at 1.25 times the workload's power
current-density:
	mkdir -p $(IR_REPORT_DIR)
	$(PYTHON) scripts/current_density.py $(SIGNOFF_OUT) $(FINAL_LAYOUT)/6_final.def \
	  > $(IR_REPORT_DIR)/current_density.txt 2>&1; status=$$?; \
	  cat $(IR_REPORT_DIR)/current_density.txt; test $$status -eq 0

# The spare clusters over the floorplan, for the specification and README
spare-picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_LAYOUT)/6_final.def LAYOUT_PNG=doc/images/spare_cells.png \
	  openroad -no_splash -gui scripts/spare_picture.tcl

# The committed table of the spare clusters, generated from the final DEF
spare-table:
	$(PYTHON) scripts/spare_table.py $(FINAL_LAYOUT)/6_final.def --guides $(PLACED_DEF) \
	  --run "$(PINOUT_RUN)" --output doc/spare_cells.rst

# ----------------------------------------------------------------------------
# ECO 1: line test and revision, on the base layout after its last repair
# ----------------------------------------------------------------------------

include eco/sources.mk

ECO1_CONFIG  := signoff/rishikesh_sync_eco1.toml
ECO1_LAYOUT  := build/flow/results/ihp-sg13g2/rishikesh_sync/eco1
ECO1_SIGNOFF := build/signoff/rishikesh_sync_eco1

# The ECO's layout needs the base's layout and its whole sign-off run.
eco1-gds: eco-sources
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco1-synth
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-eco1
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) fill FILL_LAYOUT=$(ECO1_LAYOUT)

# The ECO's cells and wires over the floorplan, for the run record
eco-picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO1_LAYOUT)/6_final.def LAYOUT_PNG=doc/images/eco1_cells.png \
	  openroad -no_splash -gui scripts/eco_picture.tcl

# ECO 1 gate by gate on the base's spare cells, as a metal-only change would
# take it; a gate with no spare within 150 um of its loads fails
eco-spare-map:
	mkdir -p build/eco
	$(PYTHON) scripts/eco_spare_map.py $(ECO_LAYOUT)/6_final.def $(ECO1_LAYOUT)/6_final.def \
	  $(FLOW_RESULTS)/scan_chains.order --output build/eco/spare_map.rst --fail-on-gap \
	  > build/eco/spare_map.log 2>&1; status=$$?; cat build/eco/spare_map.log; test $$status -eq 0

eco-bench: eco-sources
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco_bench -j $(JOBS)

# Every final-layout check of the ECO's level reads its own layout, sign-off
# run, chain report and patched benches.
ECO1_CHECKS = FINAL_LAYOUT=$(ECO1_LAYOUT) SIGNOFF_OUT=$(ECO1_SIGNOFF) CHECKS_DIR=build/eco/checks \
  IR_REPORT_DIR=build/eco/ir_report PINOUT_SPEC=build/eco/src/doc/interface.rst \
  FILL_LAYOUT=$(ECO1_LAYOUT) FILL_SIGNOFF=$(ECO1_SIGNOFF) FILL_TIMING=build/eco/fill_timing/final \
  VIEWS_LAYOUT=$(abspath $(ECO1_LAYOUT)) VIEWS_SIGNOFF=$(abspath $(ECO1_SIGNOFF)) \
  VIEWS_DIR=$(abspath build/eco/views) \
  NETLIST_SIM_FINAL_LAYOUT=$(abspath $(ECO1_LAYOUT)) NETLIST_SIM_DIR=$(abspath build/eco/netlist_sim) \
  NETLIST_SIM_BENCH=$(abspath build/eco/src/tests/netlist) \
  SCAN_FINAL_LAYOUT=$(abspath $(ECO1_LAYOUT)) SCAN_FINAL_CHAINS=$(abspath $(ECO1_LAYOUT)) \
  SCAN_FINAL_DIR=$(abspath build/eco/scan/sim_final)

# ----------------------------------------------------------------------------
# Both levels' sign-off
# ----------------------------------------------------------------------------

# The whole sign-off of each level in turn, each followed by the project's
# own checks on the same layout. The ECO's stage is timed on the base's
# sign-off parasitics, so it runs between the two. The checks run whatever
# sign-off's verdict, and the target fails where a check fails or sign-off
# exits with an error; an item open in signoff/pending leaves sign-off's exit
# at 0, and its verdict at OPEN.
BASE_CHECKS := clock-report check-floorplan check-floorplan-routed netlist-xcheck netlist-mbist \
  scan-shift fill-timing views scan-shift-final netlist-xcheck-final netlist-mbist-final \
  pinout-check ir-report current-density slew-report hit-spread pad-ring-drc pad-ring-drc-bad-input
ECO1_CHECK_TARGETS := clock-report check-floorplan-routed fill-timing views scan-shift-final \
  netlist-xcheck-final netlist-mbist-final pinout-check ir-report current-density slew-report \
  hit-spread eco-spare-map pad-ring-drc

signoff: gds
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  > build/signoff/signoff.log 2>&1; echo $$? > build/signoff/signoff.status
	tail -45 build/signoff/signoff.log
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) $(BASE_CHECKS); echo $$? > build/signoff/checks.status
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco1-gds
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) --out $(ECO1_SIGNOFF) $(SIGNOFF_ARGS) \
	  > build/signoff/eco1.log 2>&1; echo $$? > build/signoff/eco1.status
	tail -45 build/signoff/eco1.log
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) $(ECO1_CHECK_TARGETS) $(ECO1_CHECKS); \
	  echo $$? > build/signoff/eco1_checks.status
	for level in signoff checks eco1 eco1_checks; do \
	  echo "$$level: exit $$(cat build/signoff/$$level.status)"; done
	test "$$(cat build/signoff/signoff.status)" -eq 0 || (echo "base sign-off did not pass"; false)
	test "$$(cat build/signoff/checks.status)" -eq 0 || (echo "a base check failed"; false)
	test "$$(cat build/signoff/eco1.status)" -eq 0 || (echo "ECO sign-off did not pass"; false)
	test "$$(cat build/signoff/eco1_checks.status)" -eq 0 || (echo "an ECO check failed"; false)

clean:
	rm -rf build/synth build/flow build/signoff build/checks build/equiv build/fill_timing \
	  build/views build/ir_report build/decap build/scan build/netlist_sim build/eco
