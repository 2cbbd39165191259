# ============================================================================
# config.mk
# Flow settings of the stash partition
# ============================================================================

export DESIGN_NAME      = stash_partition
export DESIGN_NICKNAME  = stash_partition
export PLATFORM         = asap7

export PROJECT_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_BUILD     ?= $(PROJECT_ROOT)/build/stash_partition
export FLOORPLAN_DIR    = $(LEVEL_BUILD)/floorplan

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES    = $(PROJECT_ROOT)/rtl/sb_pkg.sv \
                          $(PROJECT_ROOT)/rtl/sb_clock_gate.sv \
                          $(PROJECT_ROOT)/rtl/sp_sram_64x64.sv \
                          $(PROJECT_ROOT)/rtl/sp_sram_32x46.sv \
                          $(PROJECT_ROOT)/rtl/sp_tracker.sv \
                          $(PROJECT_ROOT)/rtl/sp_head.sv \
                          $(PROJECT_ROOT)/rtl/sp_output.sv \
                          $(PROJECT_ROOT)/rtl/sp_slice.sv \
                          $(PROJECT_ROOT)/rtl/sp_bist_engine.sv \
                          $(PROJECT_ROOT)/rtl/stash_partition.sv

export SDC_FILE         = $(PROJECT_ROOT)/constraints/stash_partition_flow.sdc
# The flow clears SDC_FILE before the tree, where the constraints are read again
export LAYOUT_SDC       = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner for synthesis and placement; the first flavour gives taps and fill
export CORNER           = WC
export ASAP7_USE_VT     = RVT LVT SLVT

# Clock gates that synthesis infers: an LVT gate of 16 bits at most drives its
# registers without a buffer, so the tree gains no level below it (run p20)
export CLOCK_GATE_CELL     = ICGx4_ASAP7_75t_L
export CLOCK_GATE_MAX_BITS = 16

export MACRO_LEFS       = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export MACRO_LIBS       = $(PROJECT_ROOT)/build/kit/fakeregfile_64x64.lib \
                          $(PROJECT_ROOT)/build/kit/fakeregfile_32x46.lib
export ADDITIONAL_LEFS  = $(MACRO_LEFS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# Setup at the slow corner and hold at both; the register files have one view
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/partition_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline from the synthesized area, written by partition_floorplan.py
ifndef SKIP_FLOORPLAN_SETTINGS
-include $(FLOORPLAN_DIR)/floorplan.mk
endif

export FLOORPLAN_SCRIPT    = $(PROJECT_ROOT)/flow/scripts/partition_floorplan.py
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/scripts/partition_pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(PROJECT_ROOT)/flow/scripts/partition_grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS         = 16
export SCAN_ENABLE         = scan_en
export SCAN_ENDS_AT_PINS   = 1
export PLACE_DENSITY       = 0.62

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL         = $(PROJECT_ROOT)/flow/scripts/partition_cts_pre.tcl
export POST_CTS_TCL        = $(PROJECT_ROOT)/flow/scripts/partition_cts.tcl
export CTS_ARGS            = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                             -max_skew 25 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_EARLY   = 20

# Repair margins, ps
export SETUP_SLACK_MARGIN  = 5
export HOLD_SLACK_MARGIN   = 10

# Hold that a scan input's chain head keeps after the last stage, ps
export SCAN_HOLD_MARGIN    = 4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ----------------------------------------------------------------------------
# Finish and views
# ----------------------------------------------------------------------------

export ECO_TCL             = $(PROJECT_ROOT)/flow/scripts/partition_eco.tcl

# Setup slack that a cell keeps where the last stage raises its threshold
# voltage, and the hold slack within which a path keeps the masters of every
# cell on its nets, ps (Constraints, section 2.2)
export VT_SETUP_GUARD      = 20
export VT_HOLD_GUARD       = 10
export VT_PORT_PATHS       = 1
export ABSTRACT_TCL        = $(PROJECT_ROOT)/flow/scripts/partition_views.tcl
