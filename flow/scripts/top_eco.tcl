# ============================================================================
# top_eco.tcl
# One step of the routed top's repair
# ============================================================================

source [file join [file dirname [info script]] top_clock_report.tcl]
source $::env(SCRIPTS_DIR)/load.tcl

set step       $::env(ECO_STEP)
set from       $::env(RESULTS_DIR)/$::env(ECO_FROM)
set name       [lindex [split $step :] 0]
set to         $::env(RESULTS_DIR)/$::env(ECO_TO)
set ring_mux   u_clock_mux_ring.u_select
set delay_cell BUFx2_ASAP7_75t_SL

# The last stage's hold fixes take RVT, and a lower threshold voltage only
# where setup refuses it (Constraints, section 2)
set hold_fix_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# A round on sign-off's extraction reads its SPEF of each corner instead
proc read_parasitics {file} {
  foreach corner $::env(CORNERS) {
    if {[info exists ::env(ECO_SPEF_DIR)]} {
      read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
    } else {
      read_spef -corner $corner $file
    }
  }
}

proc extract {file} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $file
  read_parasitics $file
}

# Masters and places, to find what an edit touched
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Nets of new, resized or moved cells routed again, and the named nets of
# removed cells
proc reroute {before {nets {}}} {
  set touched [dict create]
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental

  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$arguments
}

proc slack_summary {label} {
  puts "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# Mode constraints; the final report is made under the functional ones
switch -glob $step {
  trim    { set sdc $::env(PROJECT_ROOT)/constraints/stash_bridge_func.sdc }
  clock   { set sdc $::env(PROJECT_ROOT)/constraints/stash_bridge_func.sdc }
  fill    { set sdc $::env(PROJECT_ROOT)/constraints/stash_bridge_func.sdc }
  default { set sdc $::env(PROJECT_ROOT)/constraints/stash_bridge_$name.sdc }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $from.odb
set ::clock_tree_built 1
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_parasitics $from.spef
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
slack_summary "Before $step"

# With one corner loaded the ports are timed against that corner's own
# reference register, as sign-off times them; see ECO_SETUP_MARGIN. Shift
# mode gets no margin: padding its outputs cost func 26.5 ps (run t11).
if {[llength $::env(CORNERS)] == 1 && $name ne "shift"} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
  set hold_margin  $::env(ECO_HOLD_MARGIN)
} else {
  set setup_margin 0
  set hold_margin  -0.01
}

# ----------------------------------------------------------------------------
# Clock trim on extracted wires
# ----------------------------------------------------------------------------

# Placement estimates put the trunk and the local trees apart from where
# extraction puts them (run t08). Whole SLVT delay cells bring the rows to
# the latest row and the ring tree to the partitions, and each group's chain
# is set again against its row.
proc trim {} {
  upvar 1 block block ring_mux ring_mux delay_cell delay_cell
  unset_timing_derate
  load_partition_tables
  set rows [partition_rows]

  # Delay of one cell
  set delays {}
  foreach inst [get_cells -quiet {partition_clock_delay* ring_clock_delay*}] {
    if {[get_property [get_lib_cells -of_objects $inst] name] ne $delay_cell} {
      continue
    }
    set inst_name [get_full_name $inst]
    foreach side {min max} {
      lappend delays [expr {[get_property [get_pins $inst_name/Y] arrival_${side}_rise] -
                            [get_property [get_pins $inst_name/A] arrival_${side}_rise]}]
    }
  }
  # With no such cell in any chain, the figure of run t25's chains
  if {![llength $delays]} {
    lappend delays 18.2
  }
  set step [mean $delays]

  set offsets [lmap row $rows {lindex [offset [lindex $row 2]] 0}]
  set latest  [tcl::mathfunc::max {*}$offsets]
  foreach row $rows offset $offsets {
    lassign $row row_y driver pins
    set left  [expr {$offset - $latest}]
    set count [expr {$left < -$step / 2 ? int(round(-$left / $step)) : 0}]
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "[$driver getName]/A"] \
        -location [list [microns $x] [microns $y]] -buffer_name partition_clock_delay -net_name partition_clock_delay_net
    }
    puts [format "Clock trim: row at %.1f um %+.1f ps from the latest row, %d delay cells of %.1f ps" $row_y $left $count $step]
  }

  # Groups against their rows, with the cells the placement-stage balance used
  set chains [lmap group_root [group_roots] {chain_above $block "[[lindex $group_root 1] getName]/A" group_clock_delay*}]
  set nets [balance_groups $block [kind_delays $chains]]

  # Ring tree
  set left  [ring_offset]
  set count [expr {$left < -$step / 2 ? int(round(-$left / $step)) : 0}]
  lassign [chain_end [$block findInst $ring_mux] ring_clock_delay*] last ring_pins
  lassign [$last getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $ring_pins] -location [list [microns $x] [microns $y]] \
      -buffer_name ring_clock_delay -net_name ring_clock_delay_net
  }
  puts [format "Clock trim: ring tree %+.1f ps from the partitions, %d delay cells" $left $count]
  return $nets
}

# ----------------------------------------------------------------------------
# Clock balance at both corners
# ----------------------------------------------------------------------------

# Reads the mean register arrival of every partition copy and every group of
# top registers, flat on sign-off's extraction at SS and FF
# (clock_arrivals.tcl, ECO_ARRIVALS_DIR), and sets the delay chains ahead
# of each row driver, each group root and the ring tree, so that each group
# meets the mean of all main-clock registers at both corners. A row's chain
# moves its partitions and its groups together, so the rows are set first
# on their partitions and the groups on what the rows leave.
proc read_arrivals {corner} {
  set file $::env(ECO_ARRIVALS_DIR)/arrivals_$corner.txt
  if {![file exists $file]} {
    error "no clock arrivals at $file"
  }
  set means [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 2} {
      dict set means [lindex $line 0] [lindex $line 1]
    }
  }
  close $stream
  foreach name {all ring} {
    if {![dict exists $means $name]} {
      error "no mean arrival of $name in $file"
    }
  }
  return $means
}

# The change of a chain for an offset {slow fast}: of its changes of least
# cost, each with the best threshold voltage swaps on the cells given that it
# keeps (top_clock_report.tcl), measured at pin. Gives {counts left_slow
# left_fast swaps trimmed_slow trimmed_fast}.
proc trimmed_change {chain kinds offset insts pin} {
  set swaps_all [flavour_swaps $insts $pin]
  set best ""
  foreach ranked [ranked_changes [chain_changes $chain [chain_kinds $chain $kinds]] $offset 20] {
    lassign $ranked cost worst added counts left_slow left_fast
    set gone [removed_by $chain $kinds $counts]
    set kept {}
    foreach swap $swaps_all {
      if {[[lindex $swap 0] getName] ni $gone} {
        lappend kept $swap
      }
    }
    lassign [best_swaps $kept [list $left_slow $left_fast]] trim_worst swaps trim_slow trim_fast
    set total [expr {$cost - $worst + $trim_worst + 0.2 * [llength $swaps]}]
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total $counts $left_slow $left_fast $swaps $trim_slow $trim_fast]
    }
  }
  return [lrange $best 1 end]
}

proc clock_balance {} {
  upvar 1 block block ring_mux ring_mux
  unset_timing_derate
  set slow [read_arrivals SS]
  set fast [read_arrivals FF]
  set rows [partition_rows]
  set roots [group_roots]

  # Chains as they stand, each listed from its end up to its start
  set row_pins   [lmap row $rows {string cat [[lindex $row 1] getName] /A}]
  set root_pins  [lmap root $roots {string cat [[lindex $root 1] getName] /A}]
  set row_chains [lmap pin $row_pins {chain_above $block $pin partition_clock_delay*}]
  set group_chains [lmap pin $root_pins {chain_above $block $pin group_clock_delay*}]
  lassign [chain_end [$block findInst $ring_mux] ring_clock_delay*] last ring_pins
  set ring_chain [chain_above $block [lindex $ring_pins 0] ring_clock_delay*]
  set kinds [kind_delays [concat $row_chains $group_chains [list $ring_chain]]]
  foreach kind $kinds {
    puts [format "Clock balance: %s %.1f ps at SS, %.1f ps at FF" {*}$kind]
  }

  # Rows on their partitions
  set removed {}
  set nets {}
  set row_moves {}
  set additions {}
  set trims {}
  foreach row $rows pin $row_pins chain $row_chains {
    set copies [lmap iterm [lindex $row 2] {[$iterm getInst] getName}]
    set offset {}
    foreach means [list $slow $fast] {
      lappend offset [expr {[mean [lmap copy $copies {dict get $means $copy}]] - [dict get $means all]}]
    }
    set driver [lindex $row 1]
    lassign [trimmed_change $chain $kinds $offset [concat $chain [list $driver]] "[$driver getName]/Y"] \
      counts left_slow left_fast swaps trim_slow trim_fast
    lappend row_moves [list [expr {$trim_slow - [lindex $offset 0]}] [expr {$trim_fast - [lindex $offset 1]}]]
    lappend additions [list $pin partition_clock_delay* [change_chain $block $pin partition_clock_delay* $kinds $counts \
      removed nets] [$driver getLocation] partition_clock_delay]
    lappend trims {*}$swaps
    puts [format "Clock balance: row at %.1f um %+.1f ps at SS, %+.1f ps at FF; %s; left %+.1f and %+.1f ps" \
      [lindex $row 0] {*}$offset [describe_counts $kinds $counts] $left_slow $left_fast]
    puts [format "Clock balance: row at %.1f um %s; left %+.1f and %+.1f ps" [lindex $row 0] [describe_swaps $swaps] \
      $trim_slow $trim_fast]
  }

  # Groups on what their rows leave
  foreach root $roots pin $root_pins chain $group_chains {
    lassign $root group inst arm
    if {![dict exists $slow $group] || ![dict exists $fast $group]} {
      error "no mean arrival of group $group"
    }
    lassign [lindex $row_moves $arm] move_slow move_fast
    set offset [list [expr {[dict get $slow $group] - [dict get $slow all] + $move_slow}] \
                     [expr {[dict get $fast $group] - [dict get $fast all] + $move_fast}]]
    lassign [trimmed_change $chain $kinds $offset [concat $chain [list $inst]] "[$inst getName]/Y"] \
      counts left_slow left_fast swaps trim_slow trim_fast
    lappend additions [list $pin group_clock_delay* [change_chain $block $pin group_clock_delay* $kinds $counts \
      removed nets] [$inst getLocation] group_clock_delay]
    lappend trims {*}$swaps
    puts [format "Clock balance: group %-7s %+.1f ps at SS, %+.1f ps at FF; %s; left %+.1f and %+.1f ps" \
      $group {*}$offset [describe_counts $kinds $counts] $left_slow $left_fast]
    puts [format "Clock balance: group %-7s %s; left %+.1f and %+.1f ps" $group [describe_swaps $swaps] \
      $trim_slow $trim_fast]
  }

  # Ring tree; it counts in shift mode, where the scan clock drives both trees
  set offset [list [expr {[dict get $slow ring] - [dict get $slow all]}] [expr {[dict get $fast ring] - [dict get $fast all]}]]
  lassign [best_change [chain_changes $ring_chain [chain_kinds $ring_chain $kinds]] $offset] worst added ring_counts left_slow left_fast
  foreach kind $kinds count $ring_counts {
    if {$count < 0} {
      take_off $ring_chain [lindex $kind 0] [expr {-$count}] removed nets
    }
  }
  puts [format "Clock balance: ring tree %+.1f ps at SS, %+.1f ps at FF; %s; left %+.1f and %+.1f ps" \
    {*}$offset [describe_counts $kinds $ring_counts] $left_slow $left_fast]

  # Removals first, then insertions at each chain's start
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  foreach addition $additions {
    lassign $addition pin pattern counts location name
    lassign $location x y
    grow_chain $block $pin $pattern $kinds $counts [list [microns $x] [microns $y]] $name
  }
  set mux [$block findInst $ring_mux]
  lassign [$mux getLocation] x y
  foreach kind $kinds count $ring_counts {
    if {$count > 0} {
      lassign [chain_end $mux ring_clock_delay*] last ring_pins
      set chain [chain_above $block [lindex $ring_pins 0] ring_clock_delay*]
      add_at_start $block $chain $ring_pins [lindex $kind 0] $count \
        [list [microns $x] [expr {[microns $y] + 2.0}]] ring_clock_delay
    }
  }
  set db [ord::get_db]
  foreach swap $trims {
    [lindex $swap 0] swapMaster [$db findMaster [lindex $swap 1]]
  }
  puts "Clock balance: [llength $removed] delay cells removed, [llength $trims] threshold voltage swaps"
  return $nets
}

# ----------------------------------------------------------------------------
# Late input paths
# ----------------------------------------------------------------------------

# The repair stops at the scan lockup latch, whose borrowed 0.0 ps it can't
# raise, and leaves input paths short of the margin (run t12). Cells along each
# such path take the next faster threshold voltage instead, one at a time.
# The least swap that reaches the margin is taken, else the one that gains
# most, so that hold at the fast corner keeps what it can.
proc faster_master {master} {
  # A hold buffer that the repair left on an input path gives way to a plain
  # buffer first; those paths keep about 70 ps of hold at FF (run t15)
  if {[regexp {^HB[0-9]xp67_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return BUFx2_ASAP7_75t_$flavour
  }
  set faster [string map {_75t_R _75t_L _75t_L _75t_SL} $master]
  if {$faster eq $master || [get_lib_cells -quiet */$faster] eq ""} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $faster]} {
      return ""
    }
  }
  return $faster
}

proc input_path_cells {pin} {
  set path_end [lindex [find_timing_paths -from [all_inputs -no_clocks] -to $pin -path_delay max] 0]
  set cells {}
  foreach path_pin [[$path_end path] pins] {
    if {![$path_pin is_top_level_port] && [get_property $path_pin direction] eq "output"} {
      lappend cells [get_cells -of_objects $path_pin]
    }
  }
  return $cells
}

proc faster_inputs {margin} {
  set ends {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_full_name [[$path_end path] pin]]
  }
  set swaps 0
  foreach end $ends {
    set pin [get_pins $end]
    set slack [get_property $pin slack_max]
    while {$slack < $margin} {
      set trials {}
      foreach inst [input_path_cells $pin] {
        set master [get_property $inst ref_name]
        set faster [faster_master $master]
        if {$faster eq ""} {
          continue
        }
        replace_cell $inst $faster
        set trial [get_property $pin slack_max]
        replace_cell $inst $master
        if {$trial > $slack + 0.1} {
          lappend trials [list $trial $inst $faster]
        }
      }
      if {$trials eq {}} {
        break
      }
      set trials [lsort -real -index 0 $trials]
      set best [lindex $trials end]
      foreach trial $trials {
        if {[lindex $trial 0] >= $margin} {
          set best $trial
          break
        }
      }
      lassign $best slack inst faster
      replace_cell $inst $faster
      incr swaps
    }
    puts [format "Inputs: %s %.1f ps" $end $slack]
  }
  puts "Inputs: $swaps cells on [llength $ends] paths made faster"
}

# ----------------------------------------------------------------------------
# Ring input hold
# ----------------------------------------------------------------------------

# The ring inputs keep nearly 2 ns of setup slack in every mode, so their
# shift hold alone takes a margin, from delay cells at each register's data
# pin. A margin on every shift end padded the outputs too and cost func setup
# (run t11).
proc delay_ring_inputs {margin} {
  set ports [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
  set ends {}
  foreach path_end [find_timing_paths -from $ports -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_full_name [[$path_end path] pin]]
  }
  set added 0
  foreach end $ends {
    for {set count 0} {$count < 4 && [get_property [get_pins $end] slack_min] < $margin} {incr count} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $end] \
        -buffer_name ring_hold -net_name ring_hold_net
      incr added
    }
    puts [format "Ring: %s %.1f ps" $end [get_property [get_pins $end] slack_min]]
  }
  puts "Ring: $added delay cells on [llength $ends] ends"
}

# ----------------------------------------------------------------------------
# Repair against flat timing
# ----------------------------------------------------------------------------

# The top is closed on the partition's timing views, which put the
# partitions' registers where the top's own registers are. Flat timing of both
# levels (run c10) found the partitions' registers earlier, so that the slice
# outputs missed setup at SS while keeping spare hold, and some inputs into
# the partitions missed hold at FF. This step reads the worst flat slack of
# each port from ECO_FLAT_DIR (top_port_slack.tcl, every mode at SS and FF)
# and mends the ports that miss ECO_FLAT_MARGIN: hold buffers come off the
# output paths as far as flat hold allows, and inputs and outputs that miss
# flat hold get delay cells as far as setup allows. Hold buffers on outputs
# that meet setup come off as well where flat hold keeps
# ECO_FLAT_RECOVER_MARGIN without them.
proc flat_slacks {} {
  set files [glob -nocomplain $::env(ECO_FLAT_DIR)/flat_*_*.txt]
  if {[llength $files] != 6} {
    error "ECO_FLAT_DIR holds [llength $files] flat slack tables, not 6"
  }
  set setup [dict create]
  set hold  [dict create]
  set timed [dict create]
  foreach file $files {
    regexp {flat_([a-z]+)_(SS|FF)\.txt$} $file -> mode corner
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      if {[string match "#*" $line]} {
        continue
      }
      lassign $line port setup_ps hold_ps
      if {![string is double -strict $setup_ps] || abs($setup_ps) > 1e6} {
        set setup_ps none
      }
      if {![string is double -strict $hold_ps] || abs($hold_ps) > 1e6} {
        set hold_ps none
      }
      if {$setup_ps ne "none" && $corner eq "SS" && $mode ne "shift" &&
          (![dict exists $setup $port] || $setup_ps < [dict get $setup $port])} {
        dict set setup $port $setup_ps
      }
      if {$hold_ps ne "none" && (![dict exists $hold $port] || $hold_ps < [dict get $hold $port])} {
        dict set hold $port $hold_ps
      }
      if {$hold_ps ne "none" && $mode ne "shift"} {
        dict set timed $port 1
      }
    }
    close $stream
  }
  return [list $setup $hold $timed]
}

# Late and early delay of a cell from A to Y over the loaded corners, ps:
# the least late delay (what removing it gains) and the most early delay
# (what removing it costs)
proc cell_delays {name} {
  set late  {}
  set early {}
  foreach edge {rise fall} {
    lappend late  [expr {[get_property [get_pins $name/Y] arrival_max_$edge] -
                         [get_property [get_pins $name/A] arrival_max_$edge]}]
    lappend early [expr {[get_property [get_pins $name/Y] arrival_min_$edge] -
                         [get_property [get_pins $name/A] arrival_min_$edge]}]
  }
  return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$early]]
}

# Hold buffers on the single-load chain that drives an output port
proc output_hold_chain {block port} {
  set chain {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    set expected [expr {[llength [$net getBTerms]] ? 0 : 1}]
    if {$driver eq "" || $loads != $expected} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend chain [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc flat_outputs {block setup hold margin recover} {
  set ::flat_output_left [dict create]
  set removed {}
  set nets {}
  set ports 0
  foreach port [lsort [dict keys $setup]] {
    set setup_slack [dict get $setup $port]
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getIoType] ne "OUTPUT"} {
      continue
    }
    set hold_slack [expr {[dict exists $hold $port] ? [dict get $hold $port] : 0.0}]
    set changed 0
    foreach name [output_hold_chain $block $port] {
      lassign [cell_delays $name] gain cost
      set keep [expr {$setup_slack < $margin ? $margin : $recover}]
      if {$hold_slack - $cost < $keep} {
        continue
      }
      set changed 1
      set setup_slack [expr {$setup_slack + $gain}]
      set hold_slack  [expr {$hold_slack - $cost}]
      lappend removed $name
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets [$net getName]
        }
      }
    }
    if {$changed} {
      incr ports
      puts [format "Flat: %s setup %.1f, hold %.1f ps after" $port $setup_slack $hold_slack]
    }
    dict set ::flat_output_left $port [list $setup_slack $hold_slack]
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "Flat: [llength $removed] hold buffers off $ports output paths"

  # A port whose chain came off entirely meets the partition's pin, and a
  # port must meet a buffer: it gets an SLVT BUFx2 at the port again. With
  # the partitions' clock gating, 41 slice outputs had lost every buffer
  # (run t39).
  set db [ord::get_db]
  set restored 0
  foreach port [lsort [dict keys $setup]] {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$term getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set suffix [regsub -all {[^A-Za-z0-9]} $port _]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] "flat_port_buffer_$suffix"]
    set inner  [odb::dbNet_create $block "flat_port_net_$suffix"]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set box [[lindex [$term getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend nets [$net getName] [$inner getName]
    incr restored
  }
  if {$restored} {
    global_connect
  }
  puts "Flat: $restored port buffers put back"
  return $nets
}

# Buffers of the top on the single-load chain that drives an output port,
# from the port up
proc output_chain {block port} {
  set chain {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
  }
  return $chain
}

# An output whose flat setup at SS, after its hold buffers came off, stays
# under ECO_FLAT_SETUP_TARGET gets faster buffers on the top's part of its
# path, one threshold voltage at a time, the swap of most gain on the views
# first, while its flat hold keeps ECO_FLAT_RECOVER_MARGIN. A slice output
# reached the port through an RVT BUFx2 of 69.0 ps at SS, behind the
# partition's output buffer on a wire of 10.9 fF, and met setup flat by
# 7.6 ps (run r07). A swap keeps the cell's footprint and wires.
proc flat_output_faster {block target recover} {
  set ports 0
  set swaps 0
  set short 0
  foreach port [lsort [dict keys $::flat_output_left]] {
    lassign [dict get $::flat_output_left $port] setup_left hold_left
    if {$setup_left >= $target} {
      continue
    }
    set chain [output_chain $block $port]
    set made 0
    while {$setup_left < $target} {
      set setup_now [get_property [get_ports $port] slack_max]
      set hold_now  [get_property [get_ports $port] slack_min]
      set best ""
      foreach inst $chain {
        set cell [get_cells [$inst getName]]
        set master [get_property $cell ref_name]
        set faster [faster_master $master]
        if {$faster eq ""} {
          continue
        }
        replace_cell $cell $faster
        set gain [expr {[get_property [get_ports $port] slack_max] - $setup_now}]
        set cost [expr {$hold_now - [get_property [get_ports $port] slack_min]}]
        replace_cell $cell $master
        if {$gain > 0.1 && $hold_left - $cost >= $recover && ($best eq "" || $gain > [lindex $best 2])} {
          set best [list $cell $faster $gain $cost]
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best cell faster gain cost
      replace_cell $cell $faster
      set setup_left [expr {$setup_left + $gain}]
      set hold_left  [expr {$hold_left - $cost}]
      incr made
    }
    if {$made} {
      incr ports
      incr swaps $made
      puts [format "Flat: %s %d faster cells, setup %.1f, hold %.1f ps after" $port $made $setup_left $hold_left]
    }
    if {$setup_left < $target} {
      incr short
      puts [format "Flat: %s setup %.1f ps, under %.1f with no faster cell left" $port $setup_left $target]
    }
  }
  puts "Flat: $swaps cells made faster on $ports output paths, $short left under $target ps"
}

# Hold buffers on the single-load chain that an input port drives
proc input_hold_chain {block port} {
  set chain {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend chain [$inst getName]
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

# Hold buffers come off the input paths where flat hold keeps the recovery
# margin without them, since each costs the input's setup and its budget. A
# hold buffer that must stay becomes the smallest BUFx2 that keeps the
# margin: the repair's BUFx4_ASAP7_75t_R took 40.7 ps at SS for about 20 ps
# at FF and put 17 credit inputs past their budget (run t31).
proc flat_input_recover {block hold recover} {
  set removed {}
  set nets {}
  set ports 0
  set swapped 0
  set db [ord::get_db]
  foreach port [lsort [dict keys $hold]] {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getIoType] ne "INPUT"} {
      continue
    }
    set hold_slack [dict get $hold $port]
    set changed 0
    foreach name [input_hold_chain $block $port] {
      lassign [cell_delays $name] gain cost
      if {$hold_slack - $cost < $recover} {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        foreach smaller {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
          if {$smaller eq $master} {
            break
          }
          $inst swapMaster [$db findMaster $smaller]
          set lost [expr {$cost - [lindex [cell_delays $name] 1]}]
          if {$lost >= 0 && $hold_slack - $lost >= $recover} {
            set hold_slack [expr {$hold_slack - $lost}]
            set changed 1
            incr swapped
            set master $smaller
            break
          }
          $inst swapMaster [$db findMaster $master]
        }
        continue
      }
      set changed 1
      set hold_slack [expr {$hold_slack - $cost}]
      lappend removed $name
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets [$net getName]
        }
      }
    }
    if {$changed} {
      incr ports
    }
    dict set ::flat_hold_left $port $hold_slack
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "Flat: [llength $removed] hold buffers off and $swapped made smaller on $ports input paths"
  return $nets
}

# The flat part outside the partition of each input that enters one, from
# the flat session at SS (outside_func_SS.txt), in ps
proc flat_outside {} {
  set file $::env(ECO_FLAT_DIR)/outside_func_SS.txt
  if {![file exists $file]} {
    error "ECO_FLAT_DIR holds no outside_func_SS.txt"
  }
  set outside [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line port copy ps
    if {![string is double -strict $ps]} {
      error "outside_func_SS.txt: unparsed line: $line"
    }
    dict set outside $port $ps
  }
  close $stream
  return $outside
}

# Where an input's worst path enters the partition on the views, and the
# cells ahead of that pin on it
proc input_boundary {port} {
  set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  if {$path_end eq ""} {
    return ""
  }
  set pins [[$path_end path] pins]
  if {[get_full_name [lindex $pins 0]] ne $port} {
    set pins [lreverse $pins]
  }
  set cells {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[regexp {^u_partition_[0-7]/} $name]} {
      return [list $name $cells]
    }
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return ""
}

proc pin_arrivals {name} {
  set pin [get_pins $name]
  set late  [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  return [list $late $early]
}

# Late arrivals where each input of a budgeted group enters the partition,
# before this step's edits
proc input_boundaries {outside} {
  set boundaries [dict create]
  foreach port [dict keys $outside] {
    if {[input_budget $port] eq ""} {
      continue
    }
    set boundary [input_boundary $port]
    if {$boundary ne ""} {
      set pin [lindex $boundary 0]
      dict set boundaries $port [list $pin [lindex [pin_arrivals $pin] 0]]
    }
  }
  return $boundaries
}

proc input_budget {port} {
  foreach {pattern budget} $::env(ECO_FLAT_INPUT_BUDGETS) {
    if {[string match $pattern $port]} {
      return $budget
    }
  }
  return ""
}

# The cells ahead of the partition on an input whose flat part outside it
# comes within ECO_FLAT_BUDGET_MARGIN of its budget are made faster, one
# threshold voltage at a time, best gain for the hold it costs first, while
# flat hold keeps the input recovery margin. The buffer at
# slice_credit_tag[66] was a BUFx4_ASAP7_75t_R of 40.9 ps at SS, and the
# input took 391.1 ps outside against 390 with 17.4 ps of flat hold at FF
# (run r03). Figures on the views count from the flat session's before this
# step, so the hold buffers that came off earlier in it count too.
proc flat_input_budget {outside boundaries hold recover margin} {
  set swaps 0
  set ports 0
  set left 0
  foreach port [lsort [dict keys $boundaries]] {
    lassign [dict get $boundaries $port] pin start
    set budget [input_budget $port]
    set late [lindex [pin_arrivals $pin] 0]
    set estimate [expr {[dict get $outside $port] + $late - $start}]
    if {$estimate <= $budget - $margin} {
      continue
    }
    set hold_left [expr {[dict exists $::flat_hold_left $port] ? [dict get $::flat_hold_left $port] :
                         ([dict exists $hold $port] ? [dict get $hold $port] : 0.0)}]
    set first $estimate
    set changes {}
    while {$estimate > $budget - $margin} {
      set best ""
      foreach name [lindex [input_boundary $port] 1] {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set faster [faster_master $master]
        if {$faster eq ""} {
          continue
        }
        lassign [pin_arrivals $pin] late_before early_before
        replace_cell $inst $faster
        lassign [pin_arrivals $pin] late_after early_after
        replace_cell $inst $master
        set gain [expr {$late_before - $late_after}]
        set lost [expr {max(0.0, $early_before - $early_after)}]
        if {$gain <= 0.1 || $hold_left - $lost < $recover} {
          continue
        }
        set worth [expr {$gain / max($lost, 0.1)}]
        if {$best eq "" || $worth > [lindex $best 0]} {
          set best [list $worth $name $master $faster $gain $lost]
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best worth name master faster gain lost
      replace_cell [get_cells $name] $faster
      set estimate  [expr {$estimate - $gain}]
      set hold_left [expr {$hold_left - $lost}]
      lappend changes "$name $master -> $faster"
      incr swaps
    }

    # Where no cell is faster, hold buffers of the input's chain come off
    # while flat hold keeps the flat margin (run t41)
    if {$estimate > $budget - $margin} {
      foreach name [input_hold_chain [ord::get_db_block] $port] {
        if {$estimate <= $budget - $margin || $name in $::flat_budget_removed} {
          continue
        }
        lassign [cell_delays $name] gain lost
        if {$hold_left - $lost < $::env(ECO_FLAT_MARGIN)} {
          continue
        }
        lappend ::flat_budget_removed $name
        set estimate  [expr {$estimate - $gain}]
        set hold_left [expr {$hold_left - $lost}]
        lappend changes "$name off"
        incr swaps
      }
    }
    dict set ::flat_hold_left $port $hold_left
    if {[llength $changes]} {
      incr ports
    }
    set verdict [expr {$estimate <= $budget - $margin ? "within" : "left"}]
    if {$verdict eq "left"} {
      incr left
    }
    puts [format "Flat: %s %.1f ps outside against %d, %.1f ps after (%s), hold %.1f ps left: %s" \
      $port $first $budget $estimate $verdict $hold_left [expr {[llength $changes] ? [join $changes ", "] : "no faster cell"}]]
  }
  puts "Flat: $swaps cells made faster or taken off on $ports inputs near their budget, $left left over it"
  set nets {}
  if {[llength $::flat_budget_removed]} {
    set block [ord::get_db_block]
    foreach name $::flat_budget_removed {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets [$net getName]
        }
      }
    }
    remove_buffers {*}$::flat_budget_removed
  }
  return $nets
}

# Where a cell behind an input's buffer costs the input's setup, cells go
# on the input's earliest path instead, up to three: each at the first input
# pin after the buffer where it leaves ECO_FLAT_INPUT_SETUP at its own
# output, which counts every path through it, other inputs' paths too, of
# the highest threshold voltage that does. The gain is read on that path,
# from the port to its endpoint. A cell behind input12 would have cost
# link_addr[1] 16.5 ps of setup for its many loads; one at the adder input
# on its shift hold path cost none (run t33). Only the first load was
# tried, judged by the port's own slacks: on link_addr[11] the cell there
# came off for setup, and the input kept its miss of 1.4 ps (run r07).
proc flat_input_branch {block port buffer need} {
  set guard $::env(ECO_FLAT_INPUT_SETUP)
  set first [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0]
  if {$first eq ""} {
    return 0
  }
  set endpoint [get_full_name [[$first path] pin]]
  set before [get_property $first slack]
  set added {}
  set gain 0.0
  for {set count 0} {$count < 3} {incr count} {
    set path_end [lindex [find_timing_paths -from [get_ports $port] -to [get_pins $endpoint] -path_delay min] 0]
    set pins [[$path_end path] pins]
    if {[get_full_name [lindex $pins 0]] ne $port} {
      set pins [lreverse $pins]
    }
    set loads {}
    set past 0
    foreach pin $pins {
      if {$past && ![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
      if {[get_full_name $pin] eq "[$buffer getName]/Y"} {
        set past 1
      }
    }
    set placed ""
    foreach load $loads {
      set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell [lindex $::hold_fix_cells 0] -load_pins $load -location [list [microns $x] [microns $y]] \
        -buffer_name flat_hold -net_name flat_hold_net
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
      set kept ""
      foreach master $::hold_fix_cells {
        replace_cell $cell $master
        set setup [get_property [get_pins [get_full_name $cell]/Y] slack_max]
        if {$setup eq "" || $setup >= $guard} {
          set kept $master
          break
        }
      }
      if {$kept eq ""} {
        remove_buffers [get_full_name $cell]
        continue
      }
      replace_cell $cell $kept
      set placed [get_full_name $cell]
      break
    }
    if {$placed eq ""} {
      break
    }
    lappend added $placed
    set gain [expr {[get_property [lindex [find_timing_paths -from [get_ports $port] -to [get_pins $endpoint] \
      -path_delay min] 0] slack] - $before}]
    if {$gain >= $need} {
      break
    }
  }
  if {![llength $added]} {
    return 0
  }
  puts [format "Flat: %s needs %.1f ps to %s, %d cells on its earliest path give %.1f ps, setup %.1f ps" \
    $port $need $endpoint [llength $added] $gain [get_property [get_ports $port] slack_max]]
  return [expr {$gain >= $need}]
}

# Delay cells behind the input buffer of each input that misses flat hold,
# the highest threshold voltage that reaches the margin while setup on the
# views keeps ECO_FLAT_INPUT_SETUP, else the one that gains most.
# The new nets carry no extracted wire here, and sign-off read 5.4 ps less
# setup than this session on one such path (run t24).
proc flat_inputs {block hold margin} {
  set cells $::hold_fix_cells
  set added 0
  foreach port [lsort [dict keys $hold]] {
    set need [expr {$margin - [dict get $hold $port]}]
    set term [$block findBTerm $port]
    if {$need <= 0 || $term eq "NULL" || [$term getIoType] ne "INPUT"} {
      continue
    }
    set loads [[$term getNet] getITerms]
    if {[llength $loads] != 1} {
      puts "Flat: $port has no single input buffer, left"
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    set load_iterms {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend load_iterms $iterm
      }
    }
    if {[llength $load_iterms] == 1 && [string match flat_hold* [[[lindex $load_iterms 0] getInst] getName]]} {
      continue
    }
    # No hold path in this step's mode: a later step's
    set before_hold [get_property [get_ports $port] slack_min]
    if {$before_hold eq "" || abs($before_hold) > 1e6} {
      continue
    }
    set load_pins [lmap iterm $load_iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins $load_pins -location [list [microns $x] [microns $y]] \
      -buffer_name flat_hold -net_name flat_hold_net
    set inst ""
    foreach iterm [[[lindex $load_iterms 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [get_cells [[$iterm getInst] getName]]
      }
    }
    set kept ""
    set best -1e30
    foreach cell $cells {
      replace_cell $inst $cell
      set gain  [expr {[get_property [get_ports $port] slack_min] - $before_hold}]
      set setup [get_property [get_ports $port] slack_max]
      if {$setup ne "" && $setup < $::env(ECO_FLAT_INPUT_SETUP)} {
        continue
      }
      if {$gain >= $need} {
        set kept $cell
        break
      }
      if {$gain > $best} {
        set best $gain
        set kept $cell
      }
    }
    if {$kept eq ""} {
      remove_buffers [get_full_name $inst]
      if {![flat_input_branch $block $port $buffer $need]} {
        puts [format "Flat: %s needs %.1f ps of hold, not reached within setup" $port $need]
      } else {
        incr added
      }
      continue
    }
    replace_cell $inst $kept
    incr added
    puts [format "Flat: %s needs %.1f ps, %s gives %.1f ps, setup %s ps" $port $need $kept \
      [expr {[get_property [get_ports $port] slack_min] - $before_hold}] [get_property [get_ports $port] slack_max]]
  }
  puts "Flat: $added delay cells on inputs"
}

# Delay cells ahead of the output buffer of each output that misses flat
# hold, the highest threshold voltage that reaches the margin while setup
# keeps 10 ps on the views and the margin flat, else the one that gains most. Flat timing takes a partition register as the
# ports' reference, which at FF arrives 13 to 14 ps after the top register
# that the views take and shares only the clock multiplexer with the top's
# register tree. scan_out[0] and scan_out[7] kept 40.6 and 11.3 ps of hold
# on the views and missed by 2.0 and 2.1 ps flat (run r02).
proc flat_output_hold {block hold setup margin} {
  set cells $::hold_fix_cells
  set added 0
  foreach port [lsort [dict keys $hold]] {
    set need [expr {$margin - [dict get $hold $port]}]
    set term [$block findBTerm $port]
    if {$need <= 0 || $term eq "NULL" || [$term getIoType] ne "OUTPUT"} {
      continue
    }
    set buffer [[net_driver [$term getNet]] getInst]
    if {[[$buffer getMaster] isBlock] || ![string match BUF* [[$buffer getMaster] getName]]} {
      puts "Flat: $port has no output buffer, left"
      continue
    }
    set input_net [[$buffer findITerm A] getNet]
    if {[string match flat_hold* [[[net_driver $input_net] getInst] getName]]} {
      continue
    }
    # No hold path in this step's mode: a later step's
    set before_hold [get_property [get_ports $port] slack_min]
    if {$before_hold eq "" || abs($before_hold) > 1e6} {
      continue
    }
    set before_setup [get_property [get_ports $port] slack_max]
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins [$buffer getName]/A] \
      -location [list [microns $x] [microns $y]] -buffer_name flat_hold -net_name flat_hold_net
    set inst [get_cells [[[net_driver [[$buffer findITerm A] getNet]] getInst] getName]]
    set kept ""
    set best -1e30
    foreach cell $cells {
      replace_cell $inst $cell
      set gain  [expr {[get_property [get_ports $port] slack_min] - $before_hold}]
      set views [get_property [get_ports $port] slack_max]
      if {$views ne "" && abs($views) < 1e6} {
        if {$views < 10.0 || ([dict exists $setup $port] &&
                              [dict get $setup $port] - ($before_setup - $views) < $margin)} {
          continue
        }
      }
      if {$gain >= $need} {
        set kept $cell
        break
      }
      if {$gain > $best} {
        set best $gain
        set kept $cell
      }
    }
    if {$kept eq ""} {
      remove_buffers [get_full_name $inst]
      if {![flat_input_branch $block $port $buffer $need]} {
        puts [format "Flat: %s needs %.1f ps of hold, not reached within setup" $port $need]
      } else {
        incr added
      }
      continue
    }
    replace_cell $inst $kept
    incr added
    puts [format "Flat: %s needs %.1f ps, %s gives %.1f ps, setup %s ps" $port $need $kept \
      [expr {[get_property [get_ports $port] slack_min] - $before_hold}] [get_property [get_ports $port] slack_max]]
  }
  puts "Flat: $added delay cells on outputs"
}

# ----------------------------------------------------------------------------
# Threshold voltage recovery
# ----------------------------------------------------------------------------

# The swaps that the flat session chose (top_vt.tcl) are made here on the
# views and sign-off's extraction, one mode at a time, and taken back where
# a cell's setup on the views falls under the guard: the views take the
# port reference register that sign-off takes, which the flat session does
# not. Only the first step makes swaps; the later ones, the fast corner's
# among them, only take swaps back.
source [file join [file dirname [info script]] vt_recover.tcl]

proc apply_vt_swaps {file guard} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set stream [open $file]
  set swaps {}
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "apply_vt_swaps: unparsed line in $file: $line"
    }
    lappend swaps $line
  }
  close $stream
  set first $::env(ECO_VT_FIRST)
  set made 0
  set kept 0
  foreach swap $swaps {
    lassign $swap name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "apply_vt_swaps: no instance $name"
    }
    if {[$inst isDoNotTouch]} {
      incr kept
      continue
    }
    if {$first && [[$inst getMaster] getName] eq $from} {
      $inst swapMaster [$db findMaster $to]
      incr made
    }
  }
  set undone 0
  foreach swap $swaps {
    lassign $swap name from to
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch] || [[$inst getMaster] getName] ne $to} {
      continue
    }
    if {[vt_slack [get_cells $name]] < $guard} {
      $inst swapMaster [$db findMaster $from]
      incr undone
    }
  }
  puts "VT: $made of [llength $swaps] swaps made, $kept left on cells held untouched,\
    $undone taken back on the views"
  set current {}
  foreach swap $swaps {
    lassign $swap name from to
    if {[[[$block findInst $name] getMaster] getName] eq $to} {
      lappend current $swap
    }
  }
  vt_protect $current $guard $::env(ECO_VT_HOLD_GUARD)
}

# ----------------------------------------------------------------------------
# Step
# ----------------------------------------------------------------------------

# A threshold voltage swap keeps every footprint and wire
set wired [string match *:vt $step]
if {!$wired} {
  remove_fillers
  set places [cell_places]
  global_route -start_incremental
}

switch -glob $step {
  trim {
    set removed_nets [trim]
  }
  clock {
    set removed_nets [clock_balance]
  }
  fill {
    global_route -end_incremental
  }
  *:hold {
    # Only where hold misses: the repair also pads ends that meet narrowly,
    # thousands of outputs among them, whose setup another step needs
    if {[sta::worst_slack -min] < $hold_margin} {
      repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
    }
  }
  *:setup {
    if {[sta::worst_slack -max] < $setup_margin} {
      repair_timing -setup -setup_margin $setup_margin -verbose
    }
  }
  *:inputs {
    faster_inputs $setup_margin
  }
  *:vt {
    apply_vt_swaps $::env(ECO_VT_SWAPS) $::env(ECO_VT_SETUP_GUARD)
  }
  *:ring {
    delay_ring_inputs $::env(ECO_HOLD_MARGIN)
  }
  *:flat {
    # Outputs and inputs in the functional step, where setup is timed. The
    # shift step takes only the ports that have no functional hold path
    # (scan_en, the ring's scan_out[7]), since shift setup would pass delay
    # that the functional step refused.
    lassign [flat_slacks] flat_setup flat_hold flat_timed
    if {$name eq "func"} {
      set ::flat_hold_left [dict create]
      set flat_outside [flat_outside]
      set boundaries [input_boundaries $flat_outside]
      set removed_nets [flat_outputs $block $flat_setup $flat_hold $::env(ECO_FLAT_MARGIN) \
        $::env(ECO_FLAT_RECOVER_MARGIN)]
      flat_output_faster $block $::env(ECO_FLAT_SETUP_TARGET) $::env(ECO_FLAT_RECOVER_MARGIN)
      lappend removed_nets {*}[flat_input_recover $block $flat_hold $::env(ECO_FLAT_INPUT_RECOVER_MARGIN)]
      set ::flat_budget_removed {}
      lappend removed_nets {*}[flat_input_budget $flat_outside $boundaries $flat_hold \
        $::env(ECO_FLAT_INPUT_RECOVER_MARGIN) $::env(ECO_FLAT_BUDGET_MARGIN)]
      flat_inputs $block $flat_hold $::env(ECO_FLAT_MARGIN)
      flat_output_hold $block $flat_hold $flat_setup $::env(ECO_FLAT_MARGIN)
    } else {
      set untimed [dict filter $flat_hold script {port slack} {expr {![dict exists $flat_timed $port]}}]
      flat_inputs $block $untimed $::env(ECO_FLAT_MARGIN)
      flat_output_hold $block $untimed $flat_setup $::env(ECO_FLAT_MARGIN)
    }
  }
  default {
    repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_buffer_percent 40 -verbose
  }
}

if {$step in {trim clock}} {
  mark_clock_nets $block [[[$block findInst $::env(CLOCK_GROUPS_ROOT)] findITerm Y] getNet]
}

if {$step ne "fill" && !$wired} {
  detailed_placement
  reroute $places [expr {[info exists removed_nets] ? $removed_nets : {}}]
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

if {$step eq "fill"} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db  $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  global_connect
  write_db $to.odb
}

# Reports; the trim's are nominal
if {$step eq "fill"} {
  read_parasitics $from.spef
  clock_report $::env(REPORTS_DIR)/clock_5_4_eco.rpt
} elseif {$step eq "trim"} {
  extract $to.spef
  set groups [group_pins]
  set rows [partition_rows]
  foreach row $rows {
    lassign [offset [lindex $row 2]] both fast slow
    puts [format "Clock trimmed: row at %.1f um %+.1f ps from the partitions' mean (fast %+.1f, slow %+.1f ps)" \
      [lindex $row 0] $both $fast $slow]
  }
  foreach group_root [group_roots] {
    lassign $group_root group inst arm
    lassign [group_offset [dict get $groups $group] [lindex $rows $arm 2]] slow fast
    puts [format "Clock trimmed: group %-7s %+.1f ps at SS, %+.1f ps at FF from its row" $group $slow $fast]
  }
  puts [format "Clock trimmed: ring tree %+.1f ps from the partitions' mean" [ring_offset]]
} else {
  extract $to.spef
  slack_summary "After $step"
}
