# ============================================================================
# top_clock_check.tcl
# Clock insertion and skew of a saved stage
# ============================================================================

source [file join [file dirname [info script]] top_clock_report.tcl]
source $::env(SCRIPTS_DIR)/load.tcl

# Extracted, global-route or placement parasitics
set stage $::env(CLOCK_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# test_mode reaches every clock pin as data through the multiplexer
set_case_analysis 0 [get_ports test_mode]
clock_report $::env(REPORTS_DIR)/clock_$stage.rpt
report_clock_skew -include_internal_latency -digits 1
