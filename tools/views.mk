# ============================================================================
# views.mk : hand-off views of the final layout and their read-back
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and paths
# ----------------------------------------------------------------------------

LAYOUT_TOOL    ?= /usr/local/bin/laypnr
PYTHON         ?= python3
FLOW_HOME      ?= /opt/orfs/flow
PDK_ROOT       ?= /opt/pdk

VIEWS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_LAYOUT   ?= $(VIEWS_ROOT)/build/flow/results/ihp-sg13g2/rishikesh_sync/eco
VIEWS_SIGNOFF  ?= $(VIEWS_ROOT)/build/signoff/rishikesh_sync
VIEWS_DIR      ?= $(VIEWS_ROOT)/build/views
VIEWS_THREADS  ?= 2
VIEWS_WORK     := $(VIEWS_DIR)/work
VIEWS_SESSION  := $(LAYOUT_TOOL) -exit -no_init -threads $(VIEWS_THREADS)

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

VIEWS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_SRAM     := RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES    := func shift mbist

# Cells, pads and SRAMs each name their corners their own way.
VIEWS_LIBS_slow_1p08V_125C := $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(VIEWS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(VIEWS_KIT)/sg13g2_sram/lib/$(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_LIBS_typ_1p20V_25C   := $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(VIEWS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(VIEWS_KIT)/sg13g2_sram/lib/$(VIEWS_SRAM)_typ_1p20V_25C.lib
VIEWS_LIBS_fast_1p32V_m40C := $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(VIEWS_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(VIEWS_KIT)/sg13g2_sram/lib/$(VIEWS_SRAM)_fast_1p32V_m55C.lib

# Sign-off's parasitics corners: capacitance at 1.12 and 0.88 of the
# typical extraction, resistance unchanged
VIEWS_CAP_slow_1p08V_125C := 1.12
VIEWS_CAP_typ_1p20V_25C   := 1.0
VIEWS_CAP_fast_1p32V_m40C := 0.88

VIEWS_TECH_LEF := $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef
VIEWS_CELL_LEF := $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef $(VIEWS_PLATFORM)/lef/sg13g2_io.lef \
  $(VIEWS_PLATFORM)/lef/bondpad_70x70.lef $(VIEWS_KIT)/sg13g2_sram/lef/$(VIEWS_SRAM).lef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

.PHONY: views views-build views-check views-bad-inputs

views: views-build
	$(MAKE) --no-print-directory -f $(VIEWS_ROOT)/tools/views.mk views-check \
	  VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) VIEWS_DIR=$(VIEWS_DIR)

views-build:
	test -f $(VIEWS_LAYOUT)/6_final_filled.gds && test -f $(VIEWS_LAYOUT)/6_final.odb \
	  && test -f $(VIEWS_LAYOUT)/6_final.def
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_LAYOUT)/6_final_filled.gds $(VIEWS_DIR)/rishikesh_sync.gds

# Netlists and abstract
	VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_OUT=$(VIEWS_DIR) \
	  $(VIEWS_SESSION) $(VIEWS_ROOT)/tools/views/write_views.tcl > $(VIEWS_WORK)/write_views.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/write_views.log; false)

# The open extractor writes the parasitics, because the router's own
# extraction put slack up to 80 ps away from sign-off's.
	VIEWS_LEFS="$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEF)" VIEWS_DEF=$(VIEWS_LAYOUT)/6_final.def \
	  VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/IHP_rcx_patterns.rules \
	  VIEWS_SPEF=$(VIEWS_WORK)/rishikesh_sync_nominal.spef \
	  openroad -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/scripts/views_extract.tcl \
	  > $(VIEWS_WORK)/extract.log 2>&1 || (tail -20 $(VIEWS_WORK)/extract.log; false)
	$(PYTHON) $(VIEWS_ROOT)/scripts/views_spef_corners.py $(VIEWS_WORK)/rishikesh_sync_nominal.spef \
	  $(foreach c,$(VIEWS_CORNERS),$(VIEWS_DIR)/rishikesh_sync_$(c).spef=$(VIEWS_CAP_$(c)))

# Constraints of each mode, with the typical libraries loaded
	$(foreach m,$(VIEWS_MODES),VIEWS_LIBS="$(VIEWS_LIBS_typ_1p20V_25C)" VIEWS_LAYOUT=$(VIEWS_LAYOUT) \
	  VIEWS_SDC=$(VIEWS_ROOT)/constraints/$(m).sdc VIEWS_MODE_SDC=$(VIEWS_DIR)/$(m).sdc \
	  $(VIEWS_SESSION) $(VIEWS_ROOT)/tools/views/mode_sdc.tcl > $(VIEWS_WORK)/sdc_$(m).log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/sdc_$(m).log; false) &&) true

# Timing models, one session a corner
	$(foreach c,$(VIEWS_CORNERS),VIEWS_LIBS="$(VIEWS_LIBS_$(c))" VIEWS_LAYOUT=$(VIEWS_LAYOUT) \
	  VIEWS_SPEF=$(VIEWS_DIR)/rishikesh_sync_$(c).spef VIEWS_CORNER=$(c) \
	  VIEWS_SDC=$(VIEWS_ROOT)/constraints/func.sdc VIEWS_MODEL_SDC=$(VIEWS_WORK)/func_model.sdc \
	  VIEWS_MODEL=$(VIEWS_DIR)/rishikesh_sync_$(c).lib \
	  $(VIEWS_SESSION) $(VIEWS_ROOT)/tools/views/timing_model.tcl > $(VIEWS_WORK)/model_$(c).log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/model_$(c).log; false) &&) true
	ls -l $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Open: write_timing_model counts the capturing clock's insertion without
# the early derate in the checks at inputs, so the models give spi_cs_n's
# recovery 41 ps too much slack at the slow corner and its removal up to
# 97 ps too little (layout run 46).
VIEWS_OPEN ?= liberty*spi_cs_n*

VIEWS_CHECK = $(PYTHON) $(VIEWS_ROOT)/scripts/views_check.py --layout $(VIEWS_LAYOUT) \
  --signoff $(VIEWS_SIGNOFF) --jobs $(VIEWS_THREADS) $(foreach o,$(VIEWS_OPEN),--open '$(o)') \
  $(foreach c,$(VIEWS_CORNERS),$(foreach l,$(VIEWS_LIBS_$(c)),--lib $(c)=$(l))) \
  --tech-lef $(VIEWS_TECH_LEF) $(foreach l,$(VIEWS_CELL_LEF),--cell-lef $(l))

views-check:
	$(VIEWS_CHECK) --views $(VIEWS_DIR)

# Each read-back once on a view made bad on purpose. The target passes only
# if every one of them fails.
VIEWS_BAD := $(VIEWS_DIR)/bad_inputs

views_bad_copy = rm -rf $(VIEWS_BAD)/$(1) && mkdir -p $(VIEWS_BAD)/$(1) \
  && for file in $(VIEWS_DIR)/rishikesh_sync* $(VIEWS_DIR)/*.sdc $(VIEWS_DIR)/work; do \
  ln -s $$file $(VIEWS_BAD)/$(1)/; done

views-bad-inputs:
	$(call views_bad_copy,missing_lib) && rm $(VIEWS_BAD)/missing_lib/rishikesh_sync_fast_1p32V_m40C.lib
	$(VIEWS_CHECK) --views $(VIEWS_BAD)/missing_lib --only files --expect-failure
	$(call views_bad_copy,lef_pin) && rm $(VIEWS_BAD)/lef_pin/rishikesh_sync.lef
	sed '/^  PIN clk$$/,/^  END clk$$/d' $(VIEWS_DIR)/rishikesh_sync.lef > $(VIEWS_BAD)/lef_pin/rishikesh_sync.lef
	$(VIEWS_CHECK) --views $(VIEWS_BAD)/lef_pin --only lef --expect-failure
	$(call views_bad_copy,slow_as_fast) && rm $(VIEWS_BAD)/slow_as_fast/rishikesh_sync_fast_1p32V_m40C.lib
	sed 's/rishikesh_sync_slow_1p08V_125C/rishikesh_sync_fast_1p32V_m40C/' \
	  $(VIEWS_DIR)/rishikesh_sync_slow_1p08V_125C.lib > $(VIEWS_BAD)/slow_as_fast/rishikesh_sync_fast_1p32V_m40C.lib
	$(VIEWS_CHECK) --views $(VIEWS_BAD)/slow_as_fast --only models --modes func --expect-failure
	$(call views_bad_copy,spef_corner) && rm $(VIEWS_BAD)/spef_corner/rishikesh_sync_fast_1p32V_m40C.spef
	ln -s $(VIEWS_DIR)/rishikesh_sync_slow_1p08V_125C.spef $(VIEWS_BAD)/spef_corner/rishikesh_sync_fast_1p32V_m40C.spef
	$(VIEWS_CHECK) --views $(VIEWS_BAD)/spef_corner --only timing --modes shift \
	  --corners fast_1p32V_m40C --expect-failure
