# ============================================================================
# Makefile : build, checks and sign-off of the chip
# ============================================================================

include tools/tools.mk
include tools/equiv.mk
include tools/netlist_sim.mk
include tools/views.mk

CONFIG     := signoff/rishikesh_sync.toml
SIGNOFF    ?= signoff
PYTHON     ?= python3
JOBS       ?= 8
VENV       := build/venv
PLACED_DEF := $(FLOW_RESULTS)/3_place.def

.PHONY: test model-test bench layout layout-check early check-floorplan \
        placed-timing picture gds fill fill-timing clock-report congestion decap-capacitance \
        pinout pinout-check check-floorplan-routed ir-report signoff clean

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

# Insertion delay and skew at every sink's active edge, at each corner
clock-report:
	CLOCK_DEF=$(ECO_RESULTS)/6_final.def openroad -no_splash -exit scripts/clock_tree_report.tcl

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

# ----------------------------------------------------------------------------
# Full sign-off with the project's own scripts, outside CI
# ----------------------------------------------------------------------------

SIGNOFF_ARGS ?=
SIGNOFF_OUT  := build/signoff/rishikesh_sync
PINOUT_DEF   ?= $(ECO_LAYOUT)/6_final.def
PINOUT_RUN   ?= the final layout

# The committed pad table, generated from the final DEF
pinout:
	$(PYTHON) scripts/pinout.py $(PINOUT_DEF) --run "$(PINOUT_RUN)" --output doc/pinout.rst

pinout-check:
	mkdir -p build/checks
	$(PYTHON) scripts/pinout.py $(PINOUT_DEF) --output build/checks/pinout.rst

check-floorplan-routed:
	$(PYTHON) scripts/check_floorplan.py $(ECO_LAYOUT)/6_final.def flow/config.mk

# Power groups, supply pad currents and static drop of the whole sign-off run
ir-report:
	mkdir -p build/ir_report
	$(PYTHON) scripts/ir_report.py $(SIGNOFF_OUT) $(ECO_LAYOUT)/6_final.def \
	  --png build/ir_report/ir_map.png > build/ir_report/ir_report.txt \
	  || (cat build/ir_report/ir_report.txt; false)
	cat build/ir_report/ir_report.txt

# The whole sign-off, then the project's own checks on the same layout. The
# checks run whatever sign-off's verdict, and the target fails where a check
# fails or sign-off exits with an error; an item open in signoff/pending
# leaves sign-off's exit at 0, and its verdict at OPEN.
signoff: gds
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  > build/signoff/signoff.log 2>&1; echo $$? > build/signoff/signoff.status
	tail -45 build/signoff/signoff.log
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) clock-report check-floorplan check-floorplan-routed \
	  netlist-xcheck netlist-mbist scan-shift fill-timing views scan-shift-final \
	  netlist-xcheck-final netlist-mbist-final pinout-check ir-report
	test "$$(cat build/signoff/signoff.status)" -eq 0 || (echo "sign-off did not pass"; false)

clean:
	rm -rf build/synth build/flow build/signoff build/checks build/equiv build/fill_timing \
	  build/views build/ir_report build/decap build/scan build/netlist_sim
