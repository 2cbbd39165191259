# ============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ============================================================================
#
# gatesyn tools/synth.tcl TOP FILE_LIST SDC NETLIST REPORT_DIR THREADS VT_LIST MACRO_LIBS SDC_DIR

lassign $argv top file_list sdc_file netlist report_dir threads vt_list macro_libs sdc_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $threads

# Standard cells come first, so that their picosecond unit holds for the run.
set cell_libs {}
foreach vt $vt_list {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# Barred cells
# DFFHQx4 has no scan twin; SDF* and DFFL*/DFFASR* enter only by the scan swap.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQ*_ASAP7*
  DFFASRHQNx1_ASAP7*
  SDF*_ASAP7*
  ICGx1_ASAP7* ICGx2p67DC_ASAP7* ICGx3_ASAP7* ICGx4DC_ASAP7* ICGx5*_ASAP7*
  ICGx6p67DC_ASAP7* ICGx8DC_ASAP7*
}

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Every register of the source keeps its own cell and polarity, so that the
# register-level checks and the scan swap find them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The level's settings name the gate cell and the most bits behind one gate
set gate_cell [expr {[info exists ::env(CLOCK_GATE_CELL)] ? $::env(CLOCK_GATE_CELL) : "ICGx2_ASAP7_75t_R"}]
set gate_bits {}
if {[info exists ::env(CLOCK_GATE_MAX_BITS)] && $::env(CLOCK_GATE_MAX_BITS) ne ""} {
  set gate_bits [list -max_bits $::env(CLOCK_GATE_MAX_BITS)]
}
set_clock_gating -cells $gate_cell -min_bits 8 {*}$gate_bits

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
set handle [open $file_list r]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $handle

read_slang -top $top {*}$sources
# The constraints source the sign-off helpers from their own folder
if {$sdc_dir ne ""} {
  read_sdc -read_dir $sdc_dir $sdc_file
} else {
  read_sdc $sdc_file
}

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

synthesize -stages [file normalize stages]

write_netlist $netlist
write_hints [file normalize hints]

file mkdir $report_dir
report_results       > $report_dir/synth_results.txt
report_cell_usage    > $report_dir/synth_cells.txt
report_design_area   > $report_dir/synth_area.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
