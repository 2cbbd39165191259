# ============================================================================
# top_cts.tcl
# Partition clock trunk, balance, port budgets and repair
# ============================================================================

source [file join [file dirname [info script]] top_clock_report.tcl]

set block [ord::get_db_block]

set clock_mux   u_clock_mux_main.u_select
set ring_mux    u_clock_mux_ring.u_select
set trunk_cell  BUFx16f_ASAP7_75t_L
set spoke_cell  BUFx16f_ASAP7_75t_L
set row_cell    BUFx12f_ASAP7_75t_L
set tree_delay  BUFx2_ASAP7_75t_SL
set row_delay   BUFx12f_ASAP7_75t_SL
set trunk_step  150.0
set most_delays 30

# A partition's own insertion shrinks less from the slow corner to the fast
# one than the register tree does, so each row is balanced on the mean of
# its offsets at both corners. The top's register tree stays on the
# multiplexer, so that the clock's insertion, and the derate on it, is no
# more than the rows need (run t27). The routed top is balanced at each
# corner on the sign-off extraction (top_eco.tcl, step clock).
#
# Delays are nominal while balancing, and test_mode, which reaches every
# clock pin as data through the multiplexer, is held low.
unset_timing_derate
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
load_partition_tables
puts [format "Register tree as built: mean %.1f ps fast, %.1f ps slow" [register_mean min] [register_mean max]]

# ----------------------------------------------------------------------------
# Row drivers
# ----------------------------------------------------------------------------

set mux       [$block findInst $clock_mux]
set root      [[$mux findITerm Y] getNet]
set tree_pins {}
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend tree_pins $iterm
  }
}
lassign [$mux getLocation] mux_x mux_y

set rows [dict create]
foreach item $::partition_clock_pins {
  set iterm [lindex $item 0]
  $iterm connect $root
  lassign [$iterm getAvgXY] found x y
  dict lappend rows $y $iterm
}

# Row drivers between partition pairs
set row_drivers {}
foreach y [lsort -integer [dict keys $rows]] {
  set pins [dict get $rows $y]
  set x [mean [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]]
  insert_buffer -buffer_cell $row_cell -load_pins [get_pins [lmap iterm $pins {pin_name $iterm}]] \
    -location [list [microns $x] [microns $y]] -buffer_name partition_clock_row -net_name partition_clock_row_net
  set driver [[net_driver [[lindex $pins 0] getNet]] getInst]
  lappend row_drivers [list [microns $y] $driver $pins]
}
set spine_x [microns [mean [lmap iterm [concat {*}[dict values $rows]] {lindex [$iterm getAvgXY] 1}]]]

# ----------------------------------------------------------------------------
# Trunk up the spine
# ----------------------------------------------------------------------------

# Every row is reached over the same wire and cells, so that the rows keep
# one arrival at every corner: a trunk from the multiplexer to the spine's
# middle between rows 1 and 2, a branch down and one up, each to the middle
# of its row pair, and a spoke from there to each row driver
set rows_y [lsort -real [lmap row $row_drivers {lindex $row 0}]]
if {[llength $rows_y] != 4} {
  error "top_cts: [llength $rows_y] partition rows, four expected"
}
set tap_y [expr {([lindex $rows_y 1] + [lindex $rows_y 2]) / 2.0}]
set pair_y [list [expr {([lindex $rows_y 0] + [lindex $rows_y 1]) / 2.0}] \
                 [expr {([lindex $rows_y 2] + [lindex $rows_y 3]) / 2.0}]]

set spokes [dict create]
foreach row $row_drivers {
  lassign $row row_y driver
  set pair [expr {$row_y < $tap_y ? 0 : 1}]
  set name [$driver getName]
  insert_buffer -buffer_cell $spoke_cell -load_pins [get_pins $name/A] -location [list $spine_x [lindex $pair_y $pair]] \
    -buffer_name partition_clock_spoke -net_name partition_clock_spoke_net
  dict lappend spokes $pair "[[net_driver [[[$block findInst $name] findITerm A] getNet]] getInst]"
}

set branch_pins {}
foreach pair {0 1} {
  set loads [lmap inst [dict get $spokes $pair] {string cat [$inst getName] /A}]
  insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $loads] -location [list $spine_x $tap_y] \
    -buffer_name partition_clock_branch -net_name partition_clock_branch_net
  lappend branch_pins "[[net_driver [[[lindex [dict get $spokes $pair] 0] findITerm A] getNet]] getInst]"
}
set branch_pins [lmap inst $branch_pins {string cat [$inst getName] /A}]

# Trunk buffers from the multiplexer to the spine's middle, evenly spaced
set first  [expr {[microns $mux_y] + 2.0}]
set count  [expr {int(ceil(($tap_y - $first) / $trunk_step))}]
set points {}
for {set index 0} {$index < $count} {incr index} {
  lappend points [expr {$first + $index * ($tap_y - $first) / $count}]
}
foreach point $points {
  insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $branch_pins] -location [list $spine_x $point] \
    -buffer_name partition_clock_trunk -net_name partition_clock_trunk_net
}

# M7 at 0.16 um, the next width of its width table, for a fifth of the
# resistance; top_cts_pre.tcl keeps the upper clock nets on M6 and M7
create_ndr -name partition_clock_trunk -width {M7 0.16} -spacing {M7 0.072}
foreach inst [$block getInsts] {
  if {[regexp {^partition_clock_(trunk|branch|spoke)} [$inst getName]]} {
    assign_ndr -ndr partition_clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  }
}
puts "Partition clock trunk: [llength $points] buffers, 2 branches, [llength [concat {*}[dict values $spokes]]] spokes,\
  [llength $row_drivers] row drivers"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Register tree delay for the latest row
set mux_location [list [microns $mux_x] [expr {[microns $mux_y] + 2.0}]]
set step 8.0
for {set added 0} {$added < $most_delays} {incr added} {
  set latest [tcl::mathfunc::max {*}[lmap row $row_drivers {lindex [offset [lindex $row 2]] 0}]]
  if {$latest < $step / 2} {
    break
  }
  insert_buffer -buffer_cell $tree_delay -load_pins [get_pins [lmap iterm $tree_pins {pin_name $iterm}]] \
    -location $mux_location -buffer_name register_clock_delay -net_name register_clock_delay_net
  estimate_parasitics -placement
  set step [expr {max(3.0, $latest - [tcl::mathfunc::max {*}[lmap row $row_drivers {lindex [offset [lindex $row 2]] 0}]])}]
}
puts [format "Register tree: %d delay buffers, mean %.1f ps fast, %.1f ps slow" \
  $added [register_mean min] [register_mean max]]

# Row delays for the earlier rows
foreach row $row_drivers {
  lassign $row row_y driver pins
  set location [list $spine_x $row_y]
  set step 8.0
  for {set added 0} {$added < $most_delays} {incr added} {
    set before [lindex [offset $pins] 0]
    if {$before > -$step / 2} {
      break
    }
    insert_buffer -buffer_cell $row_delay -load_pins [get_pins "[$driver getName]/A"] -location $location \
      -buffer_name partition_clock_delay -net_name partition_clock_delay_net
    estimate_parasitics -placement
    set step [expr {max(3.0, [lindex [offset $pins] 0] - $before)}]
  }
  lassign [offset $pins] both fast slow
  puts [format "Partition row at %.1f um: %d delay buffers, registers %+.1f ps from the mean fast, %+.1f ps slow" \
    $row_y $added $fast $slow]
}

# Ring tree delay; in shift mode the scan clock drives both trees
set mux [$block findInst $ring_mux]
lassign [chain_end $mux ring_clock_delay*] last ring_pins
set location [list [microns [lindex [$mux getLocation] 0]] [expr {[microns [lindex [$mux getLocation] 1]] + 2.0}]]
set step 8.0
for {set added 0} {$added < $most_delays} {incr added} {
  set before [ring_offset]
  if {$before > -$step / 2} {
    break
  }
  insert_buffer -buffer_cell $tree_delay -load_pins [get_pins $ring_pins] -location $location \
    -buffer_name ring_clock_delay -net_name ring_clock_delay_net
  estimate_parasitics -placement
  set step [expr {max(3.0, [ring_offset] - $before)}]
}
puts [format "Ring tree: %d delay buffers, registers %+.1f ps from the main registers" $added [ring_offset]]

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree stands
set ::clock_tree_built 1
unset_case_analysis [get_ports test_mode]
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports test_mode]
clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt
unset_case_analysis [get_ports test_mode]
report_clock_skew -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
