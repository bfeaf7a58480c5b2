# ============================================================================
# config.mk : layout settings of the chip for the flow
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_DIR   := $(PROJECT_ROOT)/flow

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM            = ihp-sg13g2
export DESIGN_NAME         = rishikesh_sync
export DESIGN_NICKNAME     = rishikesh_sync

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/rishikesh_sync.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Libraries: cells, pads and the two-port SRAM at both timing corners
# ----------------------------------------------------------------------------

SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export LIB_FILES      = $(TYP_LIB_FILES)

# The platform adds the pad views itself once a pad ring script is named.
export LOAD_ADDITIONAL_FILES = 1

# Pads are never logic, and scan flops come only from the flop swap.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold \
                        sg13g2_dfrbp_2 sg13g2_antennanp

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die, pad-limited: 26 pads of 80 um on the west and north sides, 3 I/O
# fillers of 1 um beside the supply pads, 2 corners of 180 um, and a 70 um
# bond pad and 70 um seal-ring offset outside the pads on each side:
# 26 x 80 + 3 x 1 + 2 x 180 + 2 x 140 = 2,723 um.
# Core: 50 um inside the pads' inner edge (320 um from the die edge) for the
# supply ring, snapped to 0.48 um sites and 3.78 um rows (4,131 x 524).
export DIE_AREA  = 0 0 2723 2723
export CORE_AREA = 370.08 370.44 2352.96 2351.16

# Pad ring, tracks and the keep-out. The kit's supply pads break rule Cnt.b
# where they abut another pad, so 1 um fillers stand beside them.
export IO_SUPPLY_GAP        = 1
export FOOTPRINT_TCL        = $(LAYOUT_DIR)/pad_ring.tcl
export MAKE_TRACKS          = $(LAYOUT_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(LAYOUT_DIR)/route_layers.tcl
export POST_FLOORPLAN_TCL   = $(LAYOUT_DIR)/floorplan_post.tcl
export DONT_BUFFER_PORTS    = 1
export REMOVE_ABC_BUFFERS   = 1

# Macros and placement guides. Each pair of SRAM rows faces a logic channel
# that holds two engines' logic, about 17,000 um2 each with scan flops:
# 120 um less two 10 um halos leaves 100 um x 703 um, about half full.
export MACRO_PLACE_HALO     = 10 10
export MACRO_CHANNEL        = 120
export MACRO_PLACEMENT_TCL  = $(LAYOUT_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/placement_guides.tcl
export TAPCELL_TCL          = $(LAYOUT_DIR)/rows.tcl

# Power grid
export PDN_TCL              = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL         = $(LAYOUT_DIR)/pdn_post.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS  = -random_seed 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(LAYOUT_DIR)/resize_post.tcl
export POST_DETAIL_PLACE_TCL  = $(LAYOUT_DIR)/placed_def.tcl
export SKIP_REPORT_METRICS    = 1

# Spare cells, fixed on the first global placement: a cluster for each 800
# logic cells of a region and at least one in each. The control strip and
# the readout, which hold the register file and the output logic where
# changes land most, get more until every flop there has two clusters within
# 150 um, since a register's decode can take more gates than one cluster
# holds. Along the east margin one stands every 150 um of the output data
# registers' span, since each of the sixteen registers needs a gate of its
# own for a data-path change and up to six of them gather where the margin
# ends below the derandomizer. Each tie-low cell takes at most the Liberty's
# fanout limit of 8. Nothing stands within a gcell of the gcells where
# global routing of layout run 71 ended over its reserve (x0 y0 x1 y1 in um).
export SPARE_CLUSTER = sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nand2_1 \
                       sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_and2_1 \
                       sg13g2_or2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_mux2_1 \
                       sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_4
export SPARE_LOGIC_PER_CLUSTER = 800
export SPARE_EAST_PITCH        = 150
export SPARE_REACH             = 150
export SPARE_COVER             = south readout
export SPARE_COVER_COUNT       = 2
export SPARE_TIE_FANOUT        = 8
export SPARE_AVOID = 712.8 655.2 720.0 662.4    712.8 705.6 720.0 712.8 \
                     748.8 705.6 756.0 712.8    1159.2 1252.8 1166.4 1260.0 \
                     856.8 1915.2 864.0 1936.8

# ----------------------------------------------------------------------------
# Timing repair, clock tree and routing
# ----------------------------------------------------------------------------

export SETUP_SLACK_MARGIN = 0.0
export DATA_SLEW_LIMIT    = 1.0
export HOLD_SLACK_MARGIN  = 0.1
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
export OR_SEED            = 1

# Clock tree. The trunk, its ribs and the local clock gates are laid out by
# cts_plan.tcl, the tree builder fills in each rib, and cts_balance.tcl pads
# the ribs to one latency. The kit's fanout limit of 8 binds the leaves of
# the tree too. Setup and hold are repaired after the SDC is read again on
# the built tree, and the stage no longer holds the SDC's path, so
# TIMING_SDC_FILE carries it.
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE        = $(SDC_FILE)
export PRE_CTS_TCL            = $(LAYOUT_DIR)/cts_plan.tcl
export POST_CTS_TCL           = $(LAYOUT_DIR)/cts_post.tcl

# Routing. Global routing must end without overflow; -allow_congestion
# only keeps its report and guides when it does not, for the congestion map.
# Decap cells go into the free space before detailed routing, where the
# kit's cells stay clean. Setup and hold are repaired once more on the
# extracted wires after detailed routing, with margins for sign-off's
# maximum RC.
export PRE_GLOBAL_ROUTE_TCL         = $(LAYOUT_DIR)/route_pre.tcl
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 100 -allow_congestion -verbose
export PRE_DETAIL_ROUTE_TCL         = $(LAYOUT_DIR)/decap.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL        = $(LAYOUT_DIR)/route_eco.tcl
export ROUTE_SETUP_MARGIN           = 0.5
export ROUTE_LIMIT_MARGIN           = 25

# Last repair on sign-off's parasitics of the routed layout, with small
# margins, since the wires are those that sign-off reads.
export ECO_LIMIT_MARGIN           = 5
export ECO_SETUP_MARGIN           = 0.1
export ECO_HOLD_MARGIN            = 0.03
export ECO_SCAN_HOLD_MARGIN       = 0.05
export ECO_SHIFT_DATA_SETUP_FLOOR = 1.5
# Hold kept on each readout port when the last repair takes hold cells off
# its path to centre the word in its window (flow/readout_window.tcl).
export ECO_READOUT_HOLD_FLOOR = 0.3

# Finishing. The fillers after routing are plain, since the kit's decap
# cells break M1.b there, and the kit's seal ring is drawn before the GDS
# merge.
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SEAL_GDS              = $(OBJECTS_DIR)/sealring.gds
export PRE_FINAL_REPORT_TCL  = $(LAYOUT_DIR)/finish_ports.tcl
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)/finish_seal.tcl

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES = 8
