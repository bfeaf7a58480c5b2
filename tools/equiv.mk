# ============================================================================
# equiv.mk : equivalence of the netlists with the RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and paths
# ----------------------------------------------------------------------------

SYNTH_TOOL    ?= gatesyn
LAYOUT_TOOL   ?= /usr/local/bin/laypnr
EQUIV_TOOL    ?= eqcheck
FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk

EQUIV_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQUIV_FILES   := $(realpath $(EQUIV_ROOT)/tools/equiv)

# The checker refuses any path through a symbolic link, and build/ is one,
# so every check runs in the folder that the link points to.
EQUIV_BUILD   := $(or $(realpath $(EQUIV_ROOT)/build),$(EQUIV_ROOT)/build)
EQUIV_DIR     ?= $(EQUIV_BUILD)/equiv

EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 1800

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

EQUIV_TOP     := rishikesh_sync
EQUIV_JSON    := $(EQUIV_ROOT)/design.json

# Same source list as synthesis
ifneq ($(wildcard $(EQUIV_JSON)),)
EQUIV_SOURCES ?= $(addprefix $(EQUIV_ROOT)/,$(shell python3 -c \
  'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(EQUIV_JSON)))
else
EQUIV_SOURCES ?= $(sort $(wildcard $(EQUIV_ROOT)/rtl/*.sv))
endif

EQUIV_KIT_LIB     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQUIV_STDCELL_LIB := $(EQUIV_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_IO_LIB      := $(EQUIV_KIT_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQUIV_SRAM_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_PAD_LIB     := $(EQUIV_FILES)/pads.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Named through the link, as the synthesis target names its netlist
EQUIV_SYNTH_NETLIST ?= $(EQUIV_ROOT)/build/synth/rishikesh_sync.v
EQUIV_PLACE_RESULTS ?= $(EQUIV_ROOT)/build/flow/results/ihp-sg13g2/rishikesh_sync/base
EQUIV_PLACE_LAYOUT  ?= $(EQUIV_PLACE_RESULTS)/3_place.odb
EQUIV_PLACE_NETLIST ?= $(EQUIV_DIR)/place_netlist/rishikesh_sync.v

# Placed netlist from the layout database
$(EQUIV_DIR)/place_netlist/rishikesh_sync.v: $(EQUIV_PLACE_LAYOUT) $(EQUIV_FILES)/placed_netlist.tcl
	mkdir -p $(@D)
	EQUIV_LAYOUT=$< EQUIV_NETLIST=$@ \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(EQUIV_THREADS) \
	  $(EQUIV_FILES)/placed_netlist.tcl > $(@D)/write.log 2>&1 \
	  || (tail -20 $(@D)/write.log; false)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The reference keeps every box, as synthesis keeps the scan_en pad and the
# supply pads that nothing reads. The scan chain ends leave through
# dout[7:0] in test mode, so no scan port is taken off either side.
# The job template gives the reason for each setting and held input. Only
# exit 0 passes, since a real fault can also end as 2, no answer.
# Arguments: check name, netlist.
define equiv_check
	rm -rf $(EQUIV_DIR)/$(1)_check
	mkdir -p $(EQUIV_DIR)/$(1)_check/in

	$(SYNTH_TOOL) ref --top $(EQUIV_TOP) --all-boxes \
	  --lib $(EQUIV_STDCELL_LIB) --lib $(EQUIV_IO_LIB) --lib $(EQUIV_SRAM_LIB) \
	  --findings $(EQUIV_DIR)/$(1)_check/in/ref.findings \
	  -o $(EQUIV_DIR)/$(1)_check/in/ref.v $(EQUIV_SOURCES) \
	  > $(EQUIV_DIR)/$(1)_check/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/$(1)_check/ref.log; false)
	grep -E '^(x|z|undriven|full_case|parallel_case) ' \
	  $(EQUIV_DIR)/$(1)_check/in/ref.findings || true
	cp $(2) $(EQUIV_DIR)/$(1)_check/in/net.v

	sed -e 's|@STDCELL_LIB@|$(EQUIV_STDCELL_LIB)|' \
	    -e 's|@PAD_LIB@|$(EQUIV_PAD_LIB)|' \
	    -e 's|@SRAM_LIB@|$(EQUIV_SRAM_LIB)|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@WALL@|$(EQUIV_WALL)|' \
	    $(EQUIV_FILES)/job.yaml > $(EQUIV_DIR)/$(1)_check/job.yaml

	cd $(EQUIV_DIR)/$(1)_check && start=$$(date +%s); \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict:' run.log | sed 's/^.*Verdict: //' | tee verdict.txt; \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status
endef

.PHONY: equiv-synth equiv-place
equiv-synth: $(EQUIV_SYNTH_NETLIST)
	$(call equiv_check,synth,$(EQUIV_SYNTH_NETLIST))

equiv-place: $(EQUIV_PLACE_NETLIST)
	$(call equiv_check,place,$(EQUIV_PLACE_NETLIST))
