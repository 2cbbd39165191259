# ============================================================================
# top_clock_report.tcl
# Clock insertion and skew of registers and partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Partition clock tree delay from its timing view
# ----------------------------------------------------------------------------

# The view carries the partition's own insertion on its clock pin as
# min_clock_tree_path and max_clock_tree_path tables over the pin's slew.
proc clock_tree_tables {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "top_clock_report: no clk pin in $lib_file"
  }
  set tables {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\[\{\]\\s*values\\(\"(\[^\"\]*)\"\\)"
    if {![regexp -start $start $pattern $text -> template values]} {
      error "top_clock_report: no ${kind}_clock_tree_path in $lib_file"
    }
    regexp "lu_table_template\\($template\\)\\s*\[\{\]\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
    dict set tables $kind [list [split $index ,] [split $values ,]]
  }
  return $tables
}

proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i < $last && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Middle of the partition's earliest and latest register, at a pin slew
proc partition_delay {tables slew} {
  return [expr {([table_value [dict get $tables min] $slew] + [table_value [dict get $tables max] $slew]) / 2.0}]
}

proc partition_lib {corner} {
  set key [string toupper $corner]_LIB_FILES
  set lib [lsearch -inline -glob $::env($key) *stash_partition_*.lib]
  if {$lib eq ""} {
    error "top_clock_report: no partition view among $key"
  }
  return $lib
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Edge-triggered register clock pins of one clock, partitions left out
proc register_clock_pins {clock} {
  set db [ord::get_db]
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    if {[[$db findMaster [get_property [get_property $pin instance] ref_name]] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc partition_clock_pins {} {
  set pins {}
  foreach inst [get_cells -filter "ref_name == stash_partition" *] {
    lappend pins [get_pins [get_full_name $inst]/clk]
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrivals {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return $values
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "top_clock_report: net [$net getName] has no driver"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc load_partition_tables {} {
  foreach corner {slow fast} {
    set ::partition_tables($corner) [clock_tree_tables [partition_lib $corner]]
  }
}

# Arrival of a partition's registers: pin arrival and the view's own delay
proc partition_arrival {iterm {side min}} {
  set pin [get_pins [pin_name $iterm]]
  set corner [dict get {min fast max slow} $side]
  return [expr {[get_property $pin arrival_${side}_rise] +
                [partition_delay $::partition_tables($corner) [get_property $pin slew_${side}_rise]]}]
}

proc row_arrival {pins side} {
  return [mean [lmap iterm $pins {partition_arrival $iterm $side}]]
}

# The reference instant: the mean of every partition copy's registers, which
# hold all but a tenth of the main clock's registers
proc reference_arrival {side} {
  set pins {}
  foreach row [partition_rows] {
    lappend pins {*}[lindex $row 2]
  }
  return [row_arrival $pins $side]
}

# Offset of a row from the reference: mean of both corners, fast, slow
proc offset {pins} {
  set fast [expr {[row_arrival $pins min] - [reference_arrival min]}]
  set slow [expr {[row_arrival $pins max] - [reference_arrival max]}]
  return [list [expr {($fast + $slow) / 2.0}] $fast $slow]
}

# Ring registers against the reference, mean of both corners
proc ring_offset {} {
  set ring [register_clock_pins ring_clk]
  set offsets {}
  foreach side {min max} {
    lappend offsets [expr {[mean [arrivals $ring arrival_${side}_rise]] - [reference_arrival $side]}]
  }
  return [mean $offsets]
}

# Last cell and loads of a delay chain
proc chain_end {inst pattern} {
  set net [[$inst findITerm Y] getNet]
  set last $inst
  set chained 1
  while {$chained} {
    set chained 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
        set last [$iterm getInst]
        set net [[$last findITerm Y] getNet]
        set chained 1
        break
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [pin_name $iterm]
    }
  }
  return [list $last $pins]
}

# Partition rows from south to north: {y driver partition_pins}
proc partition_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match partition_clock_row* [$inst getName]]} {
      set pins {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "stash_partition"} {
          lappend pins $iterm
        }
      }
      lappend rows [list [microns [lindex [$inst getLocation] 1]] $inst $pins]
    }
  }
  return [lsort -real -index 0 $rows]
}

# The tree builder marks only the nets that it builds as clock nets; the
# repair would buffer the others as data nets (run t31)
proc mark_clock_nets {block root} {
  set marked 0
  foreach inst [$block getInsts] {
    if {[regexp {^(partition_clock_|group_clock_delay|clock_group_|ring_clock_delay)} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] ne "CLOCK"} {
          $net setSigType CLOCK
          incr marked
        }
      }
    }
  }
  if {[$root getSigType] ne "CLOCK"} {
    $root setSigType CLOCK
    incr marked
  }
  return $marked
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_groups.tcl]

# Top register clock pins of clk by group
proc group_pins {} {
  set groups [dict create]
  foreach pin [register_clock_pins clk] {
    dict lappend groups [clock_group [get_full_name [get_property $pin instance]]] $pin
  }
  return $groups
}

# Group roots as laid: {group root arm}
proc group_roots {} {
  set roots {}
  foreach {group arm} $::clock_group_arm {
    set inst [[ord::get_db_block] findInst clock_group_$group]
    if {$inst ne "NULL"} {
      lappend roots [list $group $inst $arm]
    }
  }
  return $roots
}

# Offset of a group's registers from its row's partitions: {slow fast}
proc group_offset {pins row_pins} {
  set offsets {}
  foreach side {max min} {
    lappend offsets [expr {[mean [arrivals $pins arrival_${side}_rise]] - [row_arrival $row_pins $side]}]
  }
  return $offsets
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# Three kinds of delay cell whose delays scale differently between the
# corners (2.0, 1.8 and 1.5 times from FF to SS), so that a chain can meet
# its aim at both. A kind that no chain uses takes the delay of a chain of
# four such cells without wire in the kit's views.
set ::clock_cells     {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
set ::clock_default   {BUFx2_ASAP7_75t_R {23.0 11.5} BUFx2_ASAP7_75t_L {17.5 9.7} BUFx12f_ASAP7_75t_SL {13.2 8.7}}
set ::clock_add_cells $::clock_cells
set ::clock_most      10

# Weight of the offset at FF against the one at SS. Weighed 1.8 times, as
# the hold cells that an offset at FF asks for cost at SS, the balance moved
# the rows 16 ps early at SS, and the spine inputs and the BIST status port
# lost more setup than the hold cells had cost (run t29).
set ::clock_fast_weight 1.0

# Cells of the delay chain that drives a pin, from the pin up
proc chain_above {block pin_name pattern} {
  lassign [split $pin_name /] inst_name term
  set net [[[$block findInst $inst_name] findITerm $term] getNet]
  set chain {}
  while {1} {
    set driver [net_driver $net]
    set inst [$driver getInst]
    if {![string match $pattern [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Delay of each kind, {master slow fast}, on the chains' cells that drive
# the next cell of their chain, with both corners loaded and no derate
proc kind_delays {chains} {
  set delays [dict create]
  foreach chain $chains {
    foreach inst [lrange $chain 1 end] {
      set name [$inst getName]
      dict lappend delays [[$inst getMaster] getName] [list \
        [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}] \
        [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]]
    }
  }
  set kinds {}
  foreach master $::clock_cells {
    if {[dict exists $delays $master]} {
      set pairs [dict get $delays $master]
      lappend kinds [list $master [mean [lmap pair $pairs {lindex $pair 0}]] [mean [lmap pair $pairs {lindex $pair 1}]]]
    } else {
      lappend kinds [list $master {*}[dict get $::clock_default $master]]
    }
  }
  return $kinds
}

# A chain's own delay of each kind where it has such cells, else the mean
proc chain_kinds {chain kinds} {
  set own [kind_delays [list $chain]]
  return [lmap kind $kinds own_kind $own {
    expr {[kind_count $chain [lindex $kind 0]] > 1 ? $own_kind : $kind}
  }]
}

proc kind_count {chain master} {
  return [llength [lsearch -all [lmap inst $chain {[$inst getMaster] getName}] $master]]
}

# Marks the first count cells of one kind in a chain for removal
proc take_off {chain master count removed_name nets_name} {
  upvar 1 $removed_name removed $nets_name nets
  foreach inst [lreverse $chain] {
    if {$count <= 0} {
      break
    }
    if {[[$inst getMaster] getName] eq $master} {
      lappend removed [$inst getName]
      foreach term {A Y} {
        lappend nets [[[$inst findITerm $term] getNet] getName]
      }
      incr count -1
    }
  }
}

# Every change of a chain by up to clock_most cells of each allowed kind, as
# {added delay at SS, slow, fast, counts}, a kind's cells taken off down to
# none
proc chain_changes {chain kinds {most {}}} {
  if {$most eq ""} {
    set most $::clock_most
  }
  set changes {{0 0.0 0.0 {}}}
  foreach kind $kinds {
    lassign $kind master kind_slow kind_fast
    set have [kind_count $chain $master]
    set kind_most [expr {$master ni $::clock_add_cells ? 0 : $most}]
    set next {}
    foreach change $changes {
      lassign $change cells change_slow change_fast counts
      for {set count [expr {-$have}]} {$count <= $kind_most} {incr count} {
        lappend next [list [expr {$cells + $count * $kind_slow}] [expr {$change_slow + $count * $kind_slow}] \
          [expr {$change_fast + $count * $kind_fast}] [concat $counts $count]]
      }
    }
    set changes $next
  }
  return $changes
}

# Best change for an offset {slow fast}: the least worst corner plus 0.1 ps
# for each ps added, the 5% derate that the timing puts on each side of a
# path whose clock passes the chain, so that insertion is bought only where
# it pays, and 0.5 ps for each cell changed, since a new cell's delay in
# place was up to 9 ps off its kind's mean (run t31). Gives {worst added
# counts left_slow left_fast}.
proc best_change {changes offset} {
  lassign $offset offset_slow offset_fast
  set best ""
  foreach change $changes {
    lassign $change added change_slow change_fast counts
    set left_slow [expr {$offset_slow + $change_slow}]
    set left_fast [expr {$offset_fast + $change_fast}]
    set worst [expr {max(abs($left_slow), $::clock_fast_weight * abs($left_fast))}]
    set cost [expr {$worst + 0.1 * $added + 0.5 * [tcl::mathop::+ 0 {*}[lmap count $counts {expr {abs($count)}}]]}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $worst $added $counts $left_slow $left_fast]
      set best_cost $cost
    }
  }
  return $best
}

# The changes of lowest cost for an offset {slow fast}, up to count of them,
# each as {cost worst added counts left_slow left_fast}, cost as in
# best_change
proc ranked_changes {changes offset count} {
  lassign $offset offset_slow offset_fast
  set ranked {}
  foreach change $changes {
    lassign $change added change_slow change_fast counts
    set left_slow [expr {$offset_slow + $change_slow}]
    set left_fast [expr {$offset_fast + $change_fast}]
    set worst [expr {max(abs($left_slow), $::clock_fast_weight * abs($left_fast))}]
    set cost [expr {$worst + 0.1 * $added + 0.5 * [tcl::mathop::+ 0 {*}[lmap count $counts {expr {abs($count)}}]]}]
    lappend ranked [list $cost $worst $added $counts $left_slow $left_fast]
  }
  return [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
}

# Names of the cells that take_off would remove from a chain for counts
proc removed_by {chain kinds counts} {
  set removed {}
  foreach kind $kinds count $counts {
    if {$count < 0} {
      set nets {}
      take_off $chain [lindex $kind 0] [expr {-$count}] removed nets
    }
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Threshold voltage trim of a chain
# ----------------------------------------------------------------------------

# The least change of a chain by whole cells moves its group by 9 to 29 ps at
# SS and 9 to 15 ps at FF, so that a group 5.0 ps early at SS and 1.1 ps at FF
# had no change that served both corners and stayed where it was (run r07).
# A cell of a chain, or the group's root, that takes another threshold
# voltage keeps its footprint and its wires and moves the group by a few ps.
# Each such swap is made in place on the loaded parasitics, its change at
# the group root's output read at both corners, and undone; up to
# clock_trim_most swaps on different cells are then chosen for what the
# chain's change leaves, where that is more than clock_trim_aim.
set ::clock_trim_flavours {SL L R}
set ::clock_trim_aim      1.5
set ::clock_trim_most     2

# Swaps of the cells given to each other threshold voltage: {inst master slow fast}
proc flavour_swaps {insts pin} {
  set db [ord::get_db]
  set swaps {}
  set base_slow [get_property [get_pins $pin] arrival_max_rise]
  set base_fast [get_property [get_pins $pin] arrival_min_rise]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
      continue
    }
    foreach other $::clock_trim_flavours {
      if {$other eq $flavour} {
        continue
      }
      $inst swapMaster [$db findMaster $stem$other]
      lappend swaps [list $inst $stem$other \
        [expr {[get_property [get_pins $pin] arrival_max_rise] - $base_slow}] \
        [expr {[get_property [get_pins $pin] arrival_min_rise] - $base_fast}]]
      $inst swapMaster [$db findMaster $master]
    }
  }
  return $swaps
}

# Best set of up to clock_trim_most swaps, on different cells, for what is
# left {slow fast}: the least worst corner plus 0.2 ps a swap. Gives
# {worst swaps left_slow left_fast}; no swap where the left part is within
# clock_trim_aim.
proc best_swaps {swaps left} {
  lassign $left slow fast
  set worst [expr {max(abs($slow), $::clock_fast_weight * abs($fast))}]
  set best [list $worst {} $slow $fast]
  if {$worst <= $::clock_trim_aim} {
    return $best
  }
  set best_cost $worst
  set sets [lmap swap $swaps {list $swap}]
  if {$::clock_trim_most >= 2} {
    for {set i 0} {$i < [llength $swaps]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $swaps]} {incr j} {
        if {[lindex $swaps $i 0] ne [lindex $swaps $j 0]} {
          lappend sets [list [lindex $swaps $i] [lindex $swaps $j]]
        }
      }
    }
  }
  foreach choice $sets {
    set left_slow [expr {$slow + [tcl::mathop::+ 0 {*}[lmap swap $choice {lindex $swap 2}]]}]
    set left_fast [expr {$fast + [tcl::mathop::+ 0 {*}[lmap swap $choice {lindex $swap 3}]]}]
    set choice_worst [expr {max(abs($left_slow), $::clock_fast_weight * abs($left_fast))}]
    set cost [expr {$choice_worst + 0.2 * [llength $choice]}]
    if {$cost < $best_cost} {
      set best [list $choice_worst $choice $left_slow $left_fast]
      set best_cost $cost
    }
  }
  return $best
}

proc describe_swaps {swaps} {
  if {![llength $swaps]} {
    return "no swap"
  }
  return [join [lmap swap $swaps {format "%s to %s (%+.1f, %+.1f ps)" [[lindex $swap 0] getName] {*}[lrange $swap 1 3]}] ", "]
}

# Adds cells of one kind at the start of a chain, where each drives the
# next cell of the chain as the measured ones do; sinks are the chain's loads
# when it is empty
proc add_at_start {block chain sinks master count location name} {
  for {set index 0} {$index < $count} {incr index} {
    if {[llength $chain]} {
      set loads [list "[[lindex $chain end] getName]/A"]
    } else {
      set loads $sinks
    }
    insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location $location \
      -buffer_name $name -net_name ${name}_net
    lassign [split [lindex $loads 0] /] inst_name term
    lappend chain [[net_driver [[[$block findInst $inst_name] findITerm $term] getNet]] getInst]
  }
}

# Marks a chain's removals for the caller and gives the counts to add
proc change_chain {block pin_name pattern kinds counts removed_name nets_name} {
  upvar 1 $removed_name removed $nets_name nets
  set chain [chain_above $block $pin_name $pattern]
  foreach kind $kinds count $counts {
    if {$count < 0} {
      take_off $chain [lindex $kind 0] [expr {-$count}] removed nets
    }
  }
  return [lmap kind $kinds count $counts {expr {max($count, 0)}}]
}

proc describe_counts {kinds counts} {
  return [join [lmap kind $kinds count $counts {format "%+d %s" $count [lindex $kind 0]}] ", "]
}

# Adds counts of each kind at the start of a chain
proc grow_chain {block pin_name pattern kinds counts location name} {
  foreach kind $kinds count $counts {
    if {$count > 0} {
      add_at_start $block [chain_above $block $pin_name $pattern] [list $pin_name] [lindex $kind 0] $count \
        $location $name
    }
  }
}

# Each group's delay chain set so that its registers meet its row's
# partitions at both corners, on the parasitics loaded
proc balance_groups {block kinds} {
  set groups [group_pins]
  set rows [partition_rows]
  set removed {}
  set nets {}
  set additions {}
  foreach root [group_roots] {
    lassign $root group inst arm
    if {![dict exists $groups $group]} {
      error "balance_groups: no registers in group $group"
    }
    set pin_name "[$inst getName]/A"
    set chain [chain_above $block $pin_name group_clock_delay*]
    set error [group_offset [dict get $groups $group] [lindex $rows $arm 2]]
    lassign [best_change [chain_changes $chain [chain_kinds $chain $kinds]] $error] worst added counts left_slow left_fast
    lappend additions [list $pin_name [change_chain $block $pin_name group_clock_delay* $kinds $counts removed nets] \
      [$inst getLocation]]
    puts [format "Clock group %-7s %+6.1f ps at SS, %+6.1f ps at FF from its row; %s; left %+.1f and %+.1f ps" \
      $group {*}$error [describe_counts $kinds $counts] \
      $left_slow $left_fast]
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  foreach addition $additions {
    lassign $addition pin_name counts location
    lassign $location x y
    grow_chain $block $pin_name group_clock_delay* $kinds $counts [list [microns $x] [microns $y]] group_clock_delay
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# With both corners loaded, a pin's latest arrival is the slow corner's late
# one and its earliest the fast corner's early one.
proc clock_report {{file ""}} {
  set lines {}
  set sides {slow arrival_max_rise slew_max_rise fast arrival_min_rise slew_min_rise}
  foreach clock {clk ring_clk} {
    set pins [register_clock_pins $clock]
    foreach {corner arrival slew} $sides {
      set values [arrivals $pins $arrival]
      lappend lines [format "%-8s %-4s registers %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
        $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] \
        [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }

  set registers [register_clock_pins clk]
  set ring [register_clock_pins ring_clk]
  foreach {corner arrival slew} $sides {
    lappend lines [format "ring_clk %-4s registers against clk registers %+6.1f ps" $corner \
      [expr {[mean [arrivals $ring $arrival]] - [mean [arrivals $registers $arrival]]}]]
  }
  foreach {corner arrival slew} $sides {
    set tables [clock_tree_tables [partition_lib $corner]]
    set register_mean [mean [arrivals $registers $arrival]]
    foreach pin [partition_clock_pins] {
      set pin_arrival [get_property $pin $arrival]
      set pin_slew [get_property $pin $slew]
      set inside [partition_delay $tables $pin_slew]
      lappend lines [format "%-22s %-4s pin %6.1f  slew %5.1f  inside %6.1f  registers %6.1f  against mean %+6.1f ps" \
        [get_full_name $pin] $corner $pin_arrival $pin_slew $inside [expr {$pin_arrival + $inside}] \
        [expr {$pin_arrival + $inside - $register_mean}]]
    }
  }

  set groups [group_pins]
  foreach {corner arrival slew} $sides {
    set tables [clock_tree_tables [partition_lib $corner]]
    set inside [lmap pin [partition_clock_pins] {
      expr {[get_property $pin $arrival] + [partition_delay $tables [get_property $pin $slew]]}}]
    foreach group [lsort [dict keys $groups]] {
      set values [arrivals [dict get $groups $group] $arrival]
      lappend lines [format "group %-16s %-4s registers %5d  mean %6.1f  spread %5.1f  against partitions %+6.1f ps" \
        $group $corner [llength $values] [mean $values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [expr {[mean $values] - [mean $inside]}]]
    }
  }

  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
  }
}
