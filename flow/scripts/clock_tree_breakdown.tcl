# ============================================================================
# clock_tree_breakdown.tcl
# Clock tree below one root, level by level
# ============================================================================

set corner $::env(CLOCK_CORNER)
set root_name $::env(CLOCK_ROOT)
set macro_pattern [expr {[info exists ::env(CLOCK_MACROS)] ? $::env(CLOCK_MACROS) : "fakeregfile*"}]
set macro_lead [expr {[info exists ::env(CLOCK_MACRO_LEAD)] ? $::env(CLOCK_MACRO_LEAD) : 20.0}]

proc fail {message} {
  puts "ERROR $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(CLOCK_DESIGN)
set_cmd_units -time ps -capacitance fF -distance um

# Placement only, for the reach of each net
set placed 0
if {[info exists ::env(CLOCK_DEF)] && $::env(CLOCK_DEF) ne ""} {
  read_def -incremental $::env(CLOCK_DEF)
  set placed 1
}

if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
  fail "SPEF $::env(CLOCK_SPEF) not read: $message"
}
if {[info exists ::env(CLOCK_BLOCK_SPEFS)]} {
  foreach {path spef} $::env(CLOCK_BLOCK_SPEFS) {
    if {[catch {read_spef -path $path $spef} message]} {
      fail "SPEF $spef of $path not read: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set root_port [get_ports -quiet $root_name]
set root_pin [get_pins -quiet $root_name]
if {[llength $root_port] == 1} {
  set root [sta::get_port_pin $root_port]
} elseif {[llength $root_pin] == 1} {
  set root $root_pin
} else {
  fail "no port or pin $root_name"
}

# A hierarchical root stands for the leaf pins inside its instance
set frontier {}
if {[llength $root_port]} {
  set scope ""
} else {
  set scope "[get_full_name [$root instance]]/"
}
if {[$root is_hierarchical]} {
  set root_driver ""
  set iterator [$root connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_leaf] && ![$pin is_top_level_port]} {
      continue
    }
    if {[$pin is_driver]} {
      set root_driver $pin
    } elseif {[string first $scope [get_full_name $pin]] == 0} {
      lappend frontier $pin
    }
  }
  $iterator finish
  if {$root_driver eq ""} {
    fail "no driver of $root_name"
  }
} else {
  set scope [regsub {[^/]*/$} $scope ""]
  set root_driver $root
  if {![$root is_driver]} {
    lappend frontier $root
  }
}

# The clock starts at the root's driver, so arrivals count from there
if {[$root_driver is_top_level_port]} {
  create_clock -name clock_tree -period 1000 [get_ports [get_full_name $root_driver]]
} else {
  create_clock -name clock_tree -period 1000 [get_pins [get_full_name $root_driver]]
}
set_propagated_clock [all_clocks]
unset_timing_derate
sta::find_timing_cmd 1

proc arrival {pin edge} {
  return [get_property $pin arrival_max_$edge]
}

proc slew {pin edge} {
  return [get_property $pin slew_max_$edge]
}

proc known {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set origin [arrival $root_driver rise]
if {![known $origin]} {
  fail "no clock arrival at $root_name"
}

# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------

proc wire_loads {driver} {
  set loads {}
  foreach vertex [$driver vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      if {[$edge role] eq "wire"} {
        lappend loads [[$edge to] pin]
      }
    }
    $iterator finish
  }
  return $loads
}

# Output pin that carries the clock on from a load pin, and its sense
proc clock_output {load} {
  set vertex [lindex [$load vertices] 0]
  set iterator [$vertex out_edge_iterator]
  set found {}
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[$edge role] ne "combinational"} {
      continue
    }
    set output [[$edge to] pin]
    if {[llength [get_property $output clocks]]} {
      set found [list $output [$edge sense]]
      break
    }
  }
  $iterator finish
  return $found
}

proc location {pin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} {
      return {}
    }
    set box [$bterm getBBox]
    return [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  }
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || ![[$iterm getInst] isPlaced]} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc reach {driver loads} {
  if {!$::placed} {
    return ""
  }
  set from [location $driver]
  if {$from eq ""} {
    return ""
  }
  set farthest 0.0
  foreach load $loads {
    set to [location $load]
    if {$to ne ""} {
      set farthest [expr {max($farthest, abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]))}]
    }
  }
  return $farthest
}

proc net_load {driver} {
  if {[$driver is_top_level_port]} {
    set net [get_nets -quiet [get_full_name $driver]]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {[llength $net] != 1} {
    return [list 0.0 0.0]
  }
  set scene [sta::cmd_scene]
  return [list [expr {[$net capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}]]
}

# One record per tree cell and per leaf pin
set cells [dict create]
set leaves {}
set unannotated {}
set queue {}
if {![llength $frontier]} {
  set frontier [wire_loads $root_driver]
}
foreach load $frontier {
  lappend queue [list $load $root_driver "" rise 1]
}
lassign [net_load $root_driver] root_load root_wire
if {$root_wire <= 0.0 && $frontier ne [list $root]} {
  lappend unannotated [get_full_name $root_driver]
}
set root_reach [reach $root_driver $frontier]

while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item load driver parent edge level
  set instance [$load instance]
  set name [get_full_name $instance]
  set ref [get_property $instance ref_name]
  set load_arrival [arrival $load $edge]
  if {![known $load_arrival]} {
    fail "no clock arrival at [get_full_name $load]"
  }
  set wire [expr {$load_arrival - [arrival $driver $edge]}]
  if {$load eq $root} {
    set wire 0.0
  }

  if {[string match $macro_pattern $ref] || [get_property $load is_register_clock]} {
    set kind [expr {[string match $macro_pattern $ref] ? "macro" : "register"}]
    lappend leaves [dict create pin [get_full_name $load] kind $kind parent $parent level [expr {$level - 1}] \
      arrival [expr {$load_arrival - $::origin}] wire $wire slew [slew $load $edge] ref $ref name $name]
    continue
  }
  set output [clock_output $load]
  if {![llength $output] || [dict exists $cells $name]} {
    lappend leaves [dict create pin [get_full_name $load] kind other parent $parent level [expr {$level - 1}] \
      arrival [expr {$load_arrival - $::origin}] wire $wire slew [slew $load $edge] ref $ref name $name]
    continue
  }

  lassign $output output sense
  set out_edge [expr {$sense eq "negative_unate" ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
  set out_arrival [arrival $output $out_edge]
  set loads [wire_loads $output]
  lassign [net_load $output] load_cap wire_cap
  if {$wire_cap <= 0.0} {
    lappend unannotated [get_full_name $output]
  }
  set lib_cell [get_lib_cells -of_objects $instance]
  dict set cells $name [dict create ref $ref level $level parent $parent wire $wire \
    delay [expr {$out_arrival - $load_arrival}] slew [slew $load $edge] fanout [llength $loads] \
    arrival [expr {$out_arrival - $::origin}] input [expr {$load_arrival - $::origin}] \
    load $load_cap reach [reach $output $loads] \
    repeater [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}] \
    registers 0 macros 0]
  foreach next $loads {
    lappend queue [list $next $output $name $out_edge [expr {$level + 1}]]
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {![llength $leaves]} {
  fail "no clock path from $root_name"
}
if {[llength $unannotated]} {
  fail "no parasitics on [llength $unannotated] clock nets, first [lindex $unannotated 0]"
}
set registers [lmap leaf $leaves {expr {[dict get $leaf kind] eq "register" ? $leaf : [continue]}}]
set macros [lmap leaf $leaves {expr {[dict get $leaf kind] eq "macro" ? $leaf : [continue]}}]
set others [lmap leaf $leaves {expr {[dict get $leaf kind] eq "other" ? $leaf : [continue]}}]
if {![llength $registers]} {
  fail "no registers below $root_name"
}

# Which leaves each cell leads to
foreach leaf $leaves {
  set kind [dict get $leaf kind]
  if {$kind eq "other"} {
    continue
  }
  set cell [dict get $leaf parent]
  while {$cell ne ""} {
    dict set cells $cell ${kind}s [expr {[dict get $cells $cell ${kind}s] + 1}]
    set cell [dict get $cells $cell parent]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc range {values} {
  return [list [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc field {records key} {
  return [lmap record $records {dict get $record $key}]
}

proc stage_row {label records} {
  lassign [range [field $records delay]] delay_mean delay_min delay_max
  lassign [range [field $records wire]] wire_mean wire_min wire_max
  lassign [range [field $records slew]] slew_mean slew_min slew_max
  lassign [range [field $records fanout]] fanout_mean fanout_min fanout_max
  lassign [range [field $records load]] load_mean load_min load_max
  lassign [range [field $records arrival]] arrival_mean arrival_min arrival_max
  set reaches [lmap value [field $records reach] {expr {$value eq "" ? [continue] : $value}}]
  set reach [expr {[llength $reaches] ? [format "%5.0f %5.0f" [mean $reaches] [tcl::mathfunc::max {*}$reaches]] : "   --    --"}]
  puts [format "%-26s %5d  %5.1f %5.1f %5.1f  %5.1f %5.1f %5.1f  %5.1f %5.1f  %5.1f %4d  %5.1f %5.1f  %s  %6.1f %6.1f" \
    $label [llength $records] $delay_mean $delay_min $delay_max $wire_mean $wire_min $wire_max \
    $slew_mean $slew_max $fanout_mean $fanout_max $load_mean $load_max $reach $arrival_min $arrival_max]
}

proc stage_header {} {
  puts [format "%-26s %5s  %17s  %17s  %11s  %10s  %11s  %11s  %13s" "" "" "cell delay" "wire delay" \
    "input slew" "fanout" "load fF" "reach um" "arrival out"]
  puts [format "%-26s %5s  %5s %5s %5s  %5s %5s %5s  %5s %5s  %5s %4s  %5s %5s  %5s %5s  %6s %6s" \
    level cells mean min max mean min max mean max mean max mean max mean max min max]
}

proc level_table {records} {
  stage_header
  set levels [lsort -integer -unique [field $records level]]
  foreach level $levels {
    set at_level [lmap record $records {expr {[dict get $record level] == $level ? $record : [continue]}}]
    stage_row $level $at_level
    set refs [lsort -unique [field $at_level ref]]
    if {[llength $refs] > 1} {
      foreach ref $refs {
        stage_row "  $ref" [lmap record $at_level {expr {[dict get $record ref] eq $ref ? $record : [continue]}}]
      }
    } else {
      puts "  [lindex $refs 0]"
    }
  }
}

proc leaf_row {label records} {
  lassign [range [field $records arrival]] arrival_mean arrival_min arrival_max
  lassign [range [field $records wire]] wire_mean wire_min wire_max
  lassign [range [field $records slew]] slew_mean slew_min slew_max
  puts [format "%-26s %6d  %6.1f %6.1f %6.1f  %5.1f %5.1f  %5.1f %5.1f" $label [llength $records] \
    $arrival_mean $arrival_min $arrival_max $wire_mean $wire_max $slew_mean $slew_max]
}

proc leaf_header {} {
  puts [format "%-26s %6s  %20s  %11s  %11s" "" "" "arrival" "wire delay" "slew"]
  puts [format "%-26s %6s  %6s %6s %6s  %5s %5s  %5s %5s" "" pins mean min max mean max mean max]
}

# Name of a leaf's unit: the first part of its name below the root's scope
proc group_of {name} {
  set local [string range $name [string length $::scope] end]
  return [lindex [split $local "./"] 0]
}

set register_tree [dict filter $cells script {name record} {expr {[dict get $record registers] > 0}}]
set macro_tree [dict filter $cells script {name record} \
  {expr {[dict get $record registers] == 0 && [dict get $record macros] > 0}}]
set register_mean [mean [field $registers arrival]]

puts ""
puts "Clock tree below $root_name ($corner, nominal, times in ps from the root)"
puts ""
puts [format "root net: fanout %d, load %.1f fF, reach %s um" [llength $frontier] $root_load \
  [expr {$root_reach eq "" ? "--" : [format %.0f $root_reach]}]]

puts ""
puts "Register tree by level (cells that lead to registers)"
level_table [dict values $register_tree]

if {[dict size $macro_tree]} {
  puts ""
  puts "Macro branches by level (cells that lead to macros only)"
  level_table [dict values $macro_tree]
}

# Taps
set taps [dict create]
foreach leaf $leaves {
  dict lappend taps [dict get $leaf parent] $leaf
}
puts ""
puts "Taps (cells that drive leaves)"
puts [format "%-26s %5s  %17s  %17s  %11s  %11s  %13s" "" "" "fanout" "cell delay" "leaf wire" "leaf slew" "arrival out"]
puts [format "%-26s %5s  %5s %5s %5s  %5s %5s %5s  %5s %5s  %5s %5s  %6s %6s" \
  kind taps mean min max mean min max mean max mean max min max]
proc tap_row {label names} {
  set leaves [concat {*}[lmap name $names {dict get $::taps $name}]]
  set records [lmap name $names {expr {$name eq "" ? [continue] : [dict get $::cells $name]}}]
  if {![llength $records]} {
    return
  }
  lassign [range [lmap name $names {llength [dict get $::taps $name]}]] fanout_mean fanout_min fanout_max
  lassign [range [field $records delay]] delay_mean delay_min delay_max
  lassign [range [field $leaves wire]] wire_mean wire_min wire_max
  lassign [range [field $leaves slew]] slew_mean slew_min slew_max
  lassign [range [field $records arrival]] arrival_mean arrival_min arrival_max
  puts [format "%-26s %5d  %5.1f %5d %5d  %5.1f %5.1f %5.1f  %5.1f %5.1f  %5.1f %5.1f  %6.1f %6.1f" $label \
    [llength $records] $fanout_mean $fanout_min $fanout_max $delay_mean $delay_min $delay_max \
    $wire_mean $wire_max $slew_mean $slew_max $arrival_min $arrival_max]
}
set tap_names [lmap name [dict keys $taps] {expr {$name eq "" ? [continue] : $name}}]
tap_row all $tap_names
foreach ref [lsort -unique [lmap name $tap_names {dict get $cells $name ref}]] {
  tap_row "  $ref" [lmap name $tap_names {expr {[dict get $cells $name ref] eq $ref ? $name : [continue]}}]
}

# Leaves
puts ""
puts "Leaves by the number of cells above them"
leaf_header
foreach kind {register macro other} {
  set of_kind [lmap leaf $leaves {expr {[dict get $leaf kind] eq $kind ? $leaf : [continue]}}]
  foreach level [lsort -integer -unique [field $of_kind level]] {
    leaf_row "$kind, $level cells" [lmap leaf $of_kind {expr {[dict get $leaf level] == $level ? $leaf : [continue]}}]
  }
}

# Where the register insertion goes, as the mean over registers
proc share {parts key} {
  set values [lmap part $parts {expr {[dict exists $part $key] ? [dict get $part $key] : 0.0}}]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $parts])}]
}

proc add {dictionary key value} {
  upvar $dictionary parts
  dict set parts $key [expr {([dict exists $parts $key] ? [dict get $parts $key] : 0.0) + $value}]
}

set splits {}
foreach leaf $registers {
  set split [dict create]
  add split wire [dict get $leaf wire]
  add split "leaf wire" [dict get $leaf wire]
  set cell [dict get $leaf parent]
  while {$cell ne ""} {
    set record [dict get $cells $cell]
    set level [dict get $record level]
    add split wire [dict get $record wire]
    add split [dict get $record ref] [dict get $record delay]
    add split "$level wire" [dict get $record wire]
    add split "$level cell" [dict get $record delay]
    set cell [dict get $record parent]
  }
  lappend splits $split
}

puts ""
puts "Register insertion by level, mean over [llength $registers] registers"
puts [format "%-26s %8s %8s %8s %8s" level wire cell sum share]
foreach level [lsort -integer -unique [field [dict values $register_tree] level]] {
  set wire [share $splits "$level wire"]
  set delay [share $splits "$level cell"]
  puts [format "%-26s %8.1f %8.1f %8.1f %7.1f%%" $level $wire $delay [expr {$wire + $delay}] \
    [expr {100.0 * ($wire + $delay) / $register_mean}]]
}
set wire [share $splits "leaf wire"]
puts [format "%-26s %8.1f %8s %8.1f %7.1f%%" "to the registers" $wire "" $wire [expr {100.0 * $wire / $register_mean}]]

puts ""
puts "Register insertion by part, mean over [llength $registers] registers"
puts [format "%-26s %8s %8s" part ps share]
set refs [lsort -unique [field [dict values $register_tree] ref]]
foreach part [concat wire $refs] {
  set total [share $splits $part]
  puts [format "%-26s %8.1f %7.1f%%" $part $total [expr {100.0 * $total / $register_mean}]]
}

# Register files
if {[llength $macros]} {
  set group_registers [dict create]
  foreach leaf $registers {
    dict lappend group_registers [group_of [dict get $leaf name]] [dict get $leaf arrival]
  }
  set branches [dict create]
  set branch_names [dict create]
  foreach leaf $macros {
    set cell [dict get $leaf parent]
    while {[dict get $cells $cell parent] ne "" && [dict exists $macro_tree [dict get $cells $cell parent]]} {
      set cell [dict get $cells $cell parent]
    }
    dict lappend branches $cell $leaf
  }
  puts ""
  puts [format "Macro branches against the register mean %.1f ps (lead goal %.1f ps)" $register_mean $macro_lead]
  puts [format "%-30s %4s %6s  %6s %6s %6s  %5s  %-50s  %6s %6s  %6s" branch pins start mean min max slew \
    "cells on the way" lead "unit" "unit lead"]
  foreach top [dict keys $branches] {
    set pins [dict get $branches $top]
    set name $top
    set chain {}
    set cell [dict get [lindex $pins 0] parent]
    while {$cell ne ""} {
      set record [dict get $cells $cell]
      if {![dict get $record repeater]} {
        set name $cell
      }
      set chain [linsert $chain 0 [regsub {_ASAP7_75t_} [dict get $record ref] "_"]]
      set cell [dict get $record parent]
    }
    lassign [range [field $pins arrival]] arrival_mean arrival_min arrival_max
    set groups [lsort -unique [lmap leaf $pins {group_of [dict get $leaf name]}]]
    set group [expr {[llength $groups] == 1 ? [lindex $groups 0] : "mixed"}]
    set unit_lead "--"
    if {[dict exists $group_registers $group]} {
      set unit_lead [format %+.1f [expr {[mean [dict get $group_registers $group]] - $arrival_mean}]]
    }
    dict set branch_names $top $name
    set lead [expr {$register_mean - $arrival_mean}]
    puts [format "%-30s %4d %6.1f  %6.1f %6.1f %6.1f  %5.1f  %-50s  %+6.1f %6s  %6s%s" $name [llength $pins] \
      [dict get $cells $top input] $arrival_mean $arrival_min $arrival_max \
      [tcl::mathfunc::max {*}[field $pins slew]] [join $chain ","] $lead $group $unit_lead \
      [expr {$lead < $macro_lead ? "  SHORT" : ""}]]
  }
}

# Stages on the way to the earliest and latest leaves
proc path_rows {leaf} {
  set rows {}
  set cell [dict get $leaf parent]
  while {$cell ne ""} {
    set record [dict get $::cells $cell]
    set reach [dict get $record reach]
    set rows [linsert $rows 0 [format "  %-34s %-20s %6.1f %6.1f %6.1f %5d %5.1f %5s %6.1f" $cell [dict get $record ref] \
      [dict get $record wire] [dict get $record delay] [dict get $record slew] [dict get $record fanout] \
      [dict get $record load] [expr {$reach eq "" ? "--" : [format %.0f $reach]}] [dict get $record arrival]]]
    set cell [dict get $record parent]
  }
  lappend rows [format "  %-34s %-20s %6.1f %6s %6.1f %5s %5s %5s %6.1f" [dict get $leaf pin] [dict get $leaf ref] \
    [dict get $leaf wire] "" [dict get $leaf slew] "" "" "" [dict get $leaf arrival]]
  return $rows
}

proc path_header {title} {
  puts ""
  puts $title
  puts [format "  %-34s %-20s %6s %6s %6s %5s %5s %5s %6s" cell kind wire delay slew loads fF um arrival]
}

set by_arrival [lsort -real -index 1 [lmap leaf $registers {list $leaf [dict get $leaf arrival]}]]
path_header "Earliest register"
puts [join [path_rows [lindex $by_arrival 0 0]] "\n"]
path_header "Latest register"
puts [join [path_rows [lindex $by_arrival end 0]] "\n"]
if {[llength $macros]} {
  foreach top [dict keys $branches] {
    set latest [lindex [lsort -real -index 1 [lmap leaf [dict get $branches $top] {list $leaf [dict get $leaf arrival]}]] end 0]
    path_header "Latest macro pin below [dict get $branch_names $top]"
    puts [join [path_rows $latest] "\n"]
  }
}

# Insertion
puts ""
puts "Insertion from the root"
leaf_header
leaf_row registers $registers
if {[llength $macros]} {
  leaf_row macros $macros
}
if {[llength $others]} {
  leaf_row "other pins" $others
}
puts [format "CLOCK TREE DONE %s: %d cells, %d registers mean %.1f ps, %d macro pins" $corner [dict size $cells] \
  [llength $registers] $register_mean [llength $macros]]
