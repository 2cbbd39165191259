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

# Every main-clock register hangs on the trunk: each row's driver feeds its
# two partitions and the local trees of the register groups on its arm
# (top_cts_pre.tcl), so that a boundary path shares its clock down to the
# row and the unshared parts are trees of the same cells at both ends. Each
# group's delay chain then meets its row's partitions at both corners; the
# routed top is balanced again on the sign-off extraction (top_eco.tcl,
# step clock).
#
# Delays are nominal while balancing, and test_mode, which reaches every
# clock pin as data through the multiplexer, is held low.
unset_timing_derate
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
load_partition_tables

# ----------------------------------------------------------------------------
# Row drivers
# ----------------------------------------------------------------------------

set mux  [$block findInst $clock_mux]
set root [[$mux findITerm Y] getNet]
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
# Register groups on their arms
# ----------------------------------------------------------------------------

foreach group_root [group_roots] {
  lassign $group_root group inst arm
  set input [$inst findITerm A]
  $input disconnect
  $input connect [[[lindex $row_drivers $arm 1] findITerm Y] getNet]
}
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal] && ![string match partition_clock_trunk* [[$iterm getInst] getName]]} {
    error "top_cts: [pin_name $iterm] left on the clock multiplexer"
  }
}

mark_clock_nets $block $root
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Rows meet the latest row, mean of both corners
set rows [partition_rows]
set latest [tcl::mathfunc::max {*}[lmap row $rows {lindex [offset [lindex $row 2]] 0}]]
foreach row $rows {
  lassign $row row_y driver pins
  set location [list $spine_x $row_y]
  set step 8.0
  for {set added 0} {$added < $most_delays} {incr added} {
    set before [lindex [offset $pins] 0]
    if {$before > $latest - $step / 2} {
      break
    }
    insert_buffer -buffer_cell $row_delay -load_pins [get_pins "[$driver getName]/A"] -location $location \
      -buffer_name partition_clock_delay -net_name partition_clock_delay_net
    estimate_parasitics -placement
    set step [expr {max(3.0, [lindex [offset $pins] 0] - $before)}]
  }
  lassign [offset $pins] both fast slow
  puts [format "Partition row at %.1f um: %d delay buffers, %+.1f ps fast, %+.1f ps slow from the partitions' mean" \
    $row_y $added $fast $slow]
}

# Groups meet their rows, in two passes, the second on the first one's cells
foreach pass {1 2} {
  set chains [lmap group_root [group_roots] {chain_above $block "[[lindex $group_root 1] getName]/A" group_clock_delay*}]
  balance_groups $block [kind_delays $chains]
  detailed_placement
  estimate_parasitics -placement
}
set groups [group_pins]
foreach group_root [group_roots] {
  lassign $group_root group inst arm
  lassign [group_offset [dict get $groups $group] [lindex $rows $arm 2]] slow fast
  puts [format "Clock group %-7s %3d delay cells, %+.1f ps at SS and %+.1f ps at FF from its row" $group \
    [llength [chain_above $block "[$inst getName]/A" group_clock_delay*]] $slow $fast]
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
puts [format "Ring tree: %d delay buffers, registers %+.1f ps from the partitions' mean" $added [ring_offset]]

detailed_placement
global_connect
puts "Clock nets marked: [mark_clock_nets $block $root]"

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
