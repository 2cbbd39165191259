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
if {[info exists ::env(CLOCK_SPEF_DIR)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CLOCK_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
  }
} elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# test_mode reaches every clock pin as data through the multiplexer. The
# arrivals are nominal, midway between the derated early and late ones, as
# the partition's insertion was measured.
set_case_analysis 0 [get_ports test_mode]
unset_timing_derate
clock_report $::env(REPORTS_DIR)/clock_$stage.rpt
report_clock_skew -include_internal_latency -digits 1
