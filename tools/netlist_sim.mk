# ============================================================================
# netlist_sim.mk : four-state simulations of the chip netlists
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and paths
# ----------------------------------------------------------------------------

SIM_TOOL            ?= poppy
LAYOUT_TOOL         ?= /usr/local/bin/laypnr
PYTHON              ?= python3

NETLIST_SIM_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NETLIST_SIM_DIR     ?= $(NETLIST_SIM_ROOT)/build/netlist_sim
NETLIST_SIM_RUN     := $(PYTHON) $(NETLIST_SIM_ROOT)/scripts/netlist_sim.py
NETLIST_SIM_THREADS ?= 2

# Every flop starts at X. The kit's SRAM model needs FUNCTIONAL for its
# zero-delay view, and the netlist has no timescale of its own.
NETLIST_SIM_CMD     := $(SIM_TOOL) sim -nospecify +define+FUNCTIONAL \
  --timescale 1ns/1ps --threads $(NETLIST_SIM_THREADS) \
  --build-threads $(NETLIST_SIM_THREADS) -f {files} --top {top} --seed 1

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# make synth builds the synthesized netlist.
NETLIST_SIM_SYNTH   ?= $(NETLIST_SIM_ROOT)/build/synth/rishikesh_sync.v
NETLIST_SIM_LAYOUT  ?= $(NETLIST_SIM_ROOT)/build/flow/results/ihp-sg13g2/rishikesh_sync/base/3_place.odb
NETLIST_SIM_PLACED  := $(NETLIST_SIM_DIR)/placed/rishikesh_sync.v
NETLIST_SIM_NAMES   := synth
ifneq ($(wildcard $(NETLIST_SIM_LAYOUT)),)
NETLIST_SIM_NAMES   += placed
endif

netlist_sim_file = $(if $(filter placed,$(1)),$(NETLIST_SIM_PLACED),$(NETLIST_SIM_SYNTH))

# Placed netlist from the layout database, without physical-only cells
$(NETLIST_SIM_PLACED): $(NETLIST_SIM_LAYOUT) $(NETLIST_SIM_ROOT)/tools/equiv/placed_netlist.tcl
	mkdir -p $(@D)
	EQUIV_LAYOUT=$< EQUIV_NETLIST=$@ \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(NETLIST_SIM_THREADS) \
	  $(NETLIST_SIM_ROOT)/tools/equiv/placed_netlist.tcl > $(@D)/write.log 2>&1 \
	  || (tail -20 $(@D)/write.log; false)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Arguments: check, netlist name, run name, further options and plusargs.
netlist_sim = $(NETLIST_SIM_RUN) $(1) $(call netlist_sim_file,$(2)) \
  --name $(3) --work $(NETLIST_SIM_DIR)/$(2) --simulator '$(NETLIST_SIM_CMD)' $(4)

# Stuck bits on engine 5's port B, read in the second pass, and on the
# derandomizer's port A, read in the first
NETLIST_SIM_FAULT        := +fault_macro=5 +fault_port=B +fault_value=1
NETLIST_SIM_FAULT_DERAND := +fault_macro=12 +fault_port=A +fault_value=0

.PHONY: netlist-xcheck netlist-mbist netlist-bad-inputs

netlist-xcheck: $(foreach n,$(NETLIST_SIM_NAMES),$(call netlist_sim_file,$(n)))
	$(foreach n,$(NETLIST_SIM_NAMES),$(call netlist_sim,xcheck,$(n),xcheck) &&) true

netlist-mbist: $(foreach n,$(NETLIST_SIM_NAMES),$(call netlist_sim_file,$(n)))
	$(foreach n,$(NETLIST_SIM_NAMES),$(call netlist_sim,mbist,$(n),mbist_clean) &&) true
	$(foreach n,$(NETLIST_SIM_NAMES),$(call netlist_sim,mbist,$(n),mbist_fault, \
	  $(NETLIST_SIM_FAULT) +expect_fail=0020) &&) true
	$(foreach n,$(NETLIST_SIM_NAMES),$(call netlist_sim,mbist,$(n),mbist_fault_derand, \
	  $(NETLIST_SIM_FAULT_DERAND) +expect_fail=1000) &&) true

# Each check once on an input made bad on purpose. The target passes only if
# both checks fail.
netlist-bad-inputs: $(NETLIST_SIM_SYNTH)
	$(call netlist_sim,xcheck,synth,bad_xcheck,--expect-failure --no-reset u_readout.clock_toggle)
	$(call netlist_sim,mbist,synth,bad_mbist,--expect-failure $(NETLIST_SIM_FAULT) +expect_fail=0000)

# ----------------------------------------------------------------------------
# Final netlist
# ----------------------------------------------------------------------------

# The netlist after routing and the last repair, with its hold delay cells
NETLIST_SIM_FINAL_LAYOUT ?= $(NETLIST_SIM_ROOT)/build/flow/results/ihp-sg13g2/rishikesh_sync/eco
NETLIST_SIM_FINAL        := $(NETLIST_SIM_FINAL_LAYOUT)/6_final.v

# The ECO's level names its own copy of the benches in NETLIST_SIM_BENCH.
NETLIST_SIM_BENCH ?=

# Arguments: check, run name, further options and plusargs.
netlist_sim_final = $(NETLIST_SIM_RUN) $(1) $(NETLIST_SIM_FINAL) \
  --name $(2) --work $(NETLIST_SIM_DIR)/final --simulator '$(NETLIST_SIM_CMD)' \
  $(if $(NETLIST_SIM_BENCH),--bench-dir $(NETLIST_SIM_BENCH)) $(3)

.PHONY: netlist-xcheck-final netlist-mbist-final

netlist-xcheck-final:
	test -f $(NETLIST_SIM_FINAL)
	$(call netlist_sim_final,xcheck,xcheck)

netlist-mbist-final:
	test -f $(NETLIST_SIM_FINAL)
	$(call netlist_sim_final,mbist,mbist_clean)
	$(call netlist_sim_final,mbist,mbist_fault,$(NETLIST_SIM_FAULT) +expect_fail=0020)
	$(call netlist_sim_final,mbist,mbist_fault_derand,$(NETLIST_SIM_FAULT_DERAND) +expect_fail=1000)
