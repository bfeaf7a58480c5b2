# ============================================================================
# Makefile : build, checks and sign-off of the chip
# ============================================================================

include tools/tools.mk
include tools/equiv.mk
include tools/netlist_sim.mk

CONFIG     := signoff/rishikesh_sync.toml
SIGNOFF    ?= signoff
PYTHON     ?= python3
JOBS       ?= 8
VENV       := build/venv
PLACED_DEF := $(FLOW_RESULTS)/3_place.def

.PHONY: test model-test bench layout layout-check early check-floorplan \
        placed-timing picture gds fill clock-report signoff clean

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

# The routed layout is timed by sign-off, and the last repair works on that
# run's parasitics and slack. A run that fails on slack (exit 1) serves;
# one that cannot read the layout (exit 2) stops the build.
gds: layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-finish
	mkdir -p build/signoff
	$(SIGNOFF) run $(CONFIG) -D variant=base -D stream=6_final --only timing \
	  --out build/signoff/pre_eco -j $(JOBS) > build/signoff/pre_eco.log 2>&1 || test $$? -eq 1
	tail -3 build/signoff/pre_eco.log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-eco ECO_SIGNOFF=build/signoff/pre_eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) fill

# Metal and active fill, added to the routed GDS alone
ECO_LAYOUT := build/flow/results/ihp-sg13g2/rishikesh_sync/eco
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),/opt/eda/bin/python)

fill:
	$(KLAYOUT_PYTHON) scripts/metal_fill.py --gds $(ECO_LAYOUT)/6_final.gds \
	  --def $(ECO_LAYOUT)/6_final.def --out $(ECO_LAYOUT)/6_final_filled.gds

# Insertion delay and skew at every sink's active edge, at each corner
clock-report:
	CLOCK_DEF=$(ECO_RESULTS)/6_final.def openroad -no_splash -exit scripts/clock_tree_report.tcl

# ----------------------------------------------------------------------------
# Full sign-off with the project's own scripts, outside CI
# ----------------------------------------------------------------------------

signoff: gds
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-report check-floorplan netlist-xcheck \
	  netlist-mbist scan-shift

clean:
	rm -rf build/synth build/flow build/signoff build/checks build/equiv
