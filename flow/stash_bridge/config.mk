# ============================================================================
# config.mk
# Flow settings of the stash bridge top
# ============================================================================

export DESIGN_NAME       = stash_bridge
export DESIGN_NICKNAME   = stash_bridge
export PLATFORM          = asap7

export PROJECT_ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_BUILD      ?= $(PROJECT_ROOT)/build/stash_bridge
export TOP_FLOORPLAN_DIR = $(LEVEL_BUILD)/floorplan
export PARTITION_OUT     = $(PROJECT_ROOT)/build/stash_partition/out

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The partitions enter as hardened blocks, by their abstract and timing view
export VERILOG_FILES     = $(PROJECT_ROOT)/rtl/sb_pkg.sv \
                           $(PROJECT_ROOT)/rtl/sb_clock_gate.sv \
                           $(PROJECT_ROOT)/rtl/sb_clock_mux.sv \
                           $(PROJECT_ROOT)/rtl/sb_sync.sv \
                           $(PROJECT_ROOT)/rtl/sb_reset.sv \
                           $(PROJECT_ROOT)/rtl/sb_ingress.sv \
                           $(PROJECT_ROOT)/rtl/sb_dispatch.sv \
                           $(PROJECT_ROOT)/rtl/sb_station.sv \
                           $(PROJECT_ROOT)/rtl/sb_throttle.sv \
                           $(PROJECT_ROOT)/rtl/sb_ring_station.sv \
                           $(PROJECT_ROOT)/rtl/sb_mbist_ctrl.sv \
                           $(PROJECT_ROOT)/rtl/stash_bridge.sv

export SDC_FILE          = $(PROJECT_ROOT)/constraints/stash_bridge_flow.sdc
# The flow clears SDC_FILE before the tree, where the constraints are read again
export LAYOUT_SDC        = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner for synthesis and placement; the first flavour gives taps and fill
export CORNER            = WC
export ASAP7_USE_VT      = RVT LVT SLVT

export MACRO_LEFS        = $(PARTITION_OUT)/stash_partition.lef
export MACRO_LIBS        = $(PARTITION_OUT)/stash_partition_SS.lib
export ADDITIONAL_LEFS   = $(MACRO_LEFS)
export ADDITIONAL_LIBS   = $(MACRO_LIBS)

# Setup at the slow corner and hold at both, each with the partition's own view
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(PARTITION_OUT)/stash_partition_SS.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(PARTITION_OUT)/stash_partition_FF.lib
export TYP_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(PARTITION_OUT)/stash_partition_TT.lib

export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/top_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core from the partition outline; see top_floorplan.py
-include $(TOP_FLOORPLAN_DIR)/floorplan.mk

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/top_blocks.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 0.216
export MACRO_ROWS_HALO_Y   = 0.270
export PDN_TCL             = $(PROJECT_ROOT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/scripts/top_pdn_check.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Spine units are fenced for global placement only, then set free
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(PROJECT_ROOT)/flow/scripts/top_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/scripts/top_regions_drop.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_ROOT)/flow/scripts/top_place_repair.tcl
export SCAN_CHAINS                   = 8
export SCAN_ENABLE                   = scan_en
export CLOCK_GROUPS_TCL              = $(PROJECT_ROOT)/flow/scripts/clock_groups.tcl
export CLOCK_GROUPS_ROOT             = u_clock_mux_main.u_select
export PLACE_DENSITY                 = 0.60
export SKIP_REPORT_METRICS           = 0

# The 11,469 port buffers would otherwise be SLVT, half of the top's cells
export BUFFER_PORTS_ARGS             = -buffer_cell BUFx3_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The partitions' clock pins are held out of the stock tree and driven by a
# trunk of their own, balanced by top_cts.tcl against the registers
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/scripts/top_cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/top_cts.tcl
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -max_skew 25 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins, ps
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals up to M7; over the partitions the abstract leaves only their
# reserved M6 bands open. M8 and M9 carry the supply mesh alone.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_grt_pre.tcl

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The partition's stream is merged as a macro; its register files have none
export ADDITIONAL_GDS      = $(PARTITION_OUT)/final.gds
export GDS_ALLOW_EMPTY     = fake.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/top_final_rc.tcl
export ECO_TCL             = $(PROJECT_ROOT)/flow/scripts/top_eco.tcl

# Margins of the ECO's one-corner passes, ps. Sign-off takes a port
# reference register of its own choosing at each corner, whose arrival lay
# 12.5 ps after the flow's at SS (run t09), and hold still missed by 7 ps
# with a margin of 8 (run t10).
export ECO_SETUP_MARGIN    = 15
export ECO_HOLD_MARGIN     = 16

# Flat slack that the repair against flat timing leaves at each port, and
# the flat hold that an output keeps where hold buffers come off only to
# save cells, ps
export ECO_FLAT_MARGIN          = 3
export ECO_FLAT_RECOVER_MARGIN  = 10

# An input keeps less: each ps of hold at FF that a hold buffer adds costs
# about 2 ps of the credit inputs' budget at SS, whose worst path took 407.9
# ps against 390 with 10 (run t31). With 5 a link input missed shift hold
# at FF by 0.3 ps (run t32).
export ECO_FLAT_INPUT_RECOVER_MARGIN = 8

# Setup that an input keeps on the views where the last stage delays it for
# flat hold: the flat setup margin targeted since release 1.4.
# Sign-off read 5.4 ps less on one such path than the stage's session (run
# t24), and with 10 the link inputs kept 12.1 ps flat (run r07).
export ECO_FLAT_INPUT_SETUP          = 15

# Flat setup at SS that an output's path is made faster for, on the top's
# cells between the partition and the port (release 1.4's target)
export ECO_FLAT_SETUP_TARGET         = 15

# Budgets of the top inputs that enter a partition, ps (Constraints, section
# 5), and what the last stage keeps below them where it makes their cells
# faster: its figure came within 0.2 ps of flat timing's on the release 1.2
# layout (391.1 ps, run r03)
export ECO_FLAT_INPUT_BUDGETS = slice_credit_* 390 scan_in* 460
export ECO_FLAT_BUDGET_MARGIN = 3

# Threshold voltage recovery (Constraints, section 2.2), ps: the setup that
# a cell keeps flat, the margin below each partition budget and the setup
# that it keeps on the views with sign-off's extraction. Paths within the
# setup guard or the hold guard keep the masters of every cell on their nets.
export VT_SETUP_GUARD     = 25
export VT_HOLD_GUARD      = 30
export VT_BUDGET_MARGIN   = 3
export ECO_VT_SETUP_GUARD = 20
export ECO_VT_HOLD_GUARD  = 15
