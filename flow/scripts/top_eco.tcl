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
set clock_mux  u_clock_mux_main.u_select
set ring_mux   u_clock_mux_ring.u_select
set delay_cell BUFx2_ASAP7_75t_SL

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

# Placement estimates put the register tree later and the partition trunk
# earlier than extraction does (run t08). Whole SLVT delay cells, the finest
# step at hand, bring the rows and the ring tree back to their aims.
proc trim {} {
  upvar 1 block block clock_mux clock_mux ring_mux ring_mux delay_cell delay_cell
  unset_timing_derate
  load_partition_tables
  set rows [partition_rows]

  # Delay of one cell
  set delays {}
  foreach inst [get_cells -quiet {register_clock_delay* partition_clock_delay* ring_clock_delay*}] {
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
  set tree_step [mean $delays]
  set row_step  $tree_step

  set offsets     [lmap row $rows {lindex [offset [lindex $row 2]] 0}]
  set ring_before [ring_offset]
  lassign [register_tree_end $block $clock_mux] last tree_pins
  lassign [$last getLocation] x y

  set latest [tcl::mathfunc::max {*}$offsets]
  set added  [expr {$latest > 0 ? int(round($latest / $tree_step)) : 0}]
  for {set count 0} {$count < $added} {incr count} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $tree_pins] -location [list [microns $x] [microns $y]] \
      -buffer_name register_clock_delay -net_name register_clock_delay_net
  }
  puts [format "Clock trim: latest row %+.1f ps from its aim, %d register tree delay cells of %.1f ps" \
    $latest $added $tree_step]

  foreach row $rows offset $offsets {
    lassign $row row_y driver pins
    set left  [expr {$offset - $added * $tree_step}]
    set count [expr {$left < -$row_step / 2 ? int(round(-$left / $row_step)) : 0}]
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "[$driver getName]/A"] \
        -location [list [microns $x] [microns $y]] -buffer_name partition_clock_delay -net_name partition_clock_delay_net
    }
    puts [format "Clock trim: row at %.1f um %+.1f ps from its aim, %d delay cells of %.1f ps" $row_y $left $count $row_step]
  }

  # Ring tree
  set left  [expr {$ring_before - $added * $tree_step}]
  set count [expr {$left < -$tree_step / 2 ? int(round(-$left / $tree_step)) : 0}]
  lassign [chain_end [$block findInst $ring_mux] ring_clock_delay*] last ring_pins
  lassign [$last getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $ring_pins] -location [list [microns $x] [microns $y]] \
      -buffer_name ring_clock_delay -net_name ring_clock_delay_net
  }
  puts [format "Clock trim: ring tree %+.1f ps from the main registers, %d delay cells" $left $count]
}

# ----------------------------------------------------------------------------
# Clock balance at both corners
# ----------------------------------------------------------------------------

# The rows reach their partitions over one trunk, but the partitions' own
# trees and the top's register tree scale differently between SS and FF, so
# one kind of delay cell can match the levels at one corner only. This step
# reads the mean register arrival of each partition copy and of the top's
# registers, flat on sign-off's extraction at SS and FF (clock_arrivals.tcl,
# ECO_ARRIVALS_DIR), and sets the delay chains ahead of the register tree
# and of each row driver from three kinds of cell whose delays scale
# differently between the corners (2.0, 1.8 and 1.5 times from FF to SS),
# so that every row meets the top's registers at both corners.
# A cell's delay at each corner is read here from the cells already in the
# chains; a kind that none of them uses takes the delay of a chain of four
# such cells without wire in the kit's views (SS 23.0, 17.5, 13.2 ps and FF
# 11.5, 9.7, 8.7 ps), so that a second round corrects the first.
set ::clock_cells   {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
set ::clock_default {BUFx2_ASAP7_75t_R {23.0 11.5} BUFx2_ASAP7_75t_L {17.5 9.7} BUFx12f_ASAP7_75t_SL {13.2 8.7}}
set ::clock_add_cells $::clock_cells
set ::clock_most    10

# Weight of the offset at FF against the one at SS. Weighed 1.8 times, as
# the hold cells that an offset at FF asks for cost at SS, the balance moved
# the rows 16 ps early at SS, and the spine inputs and the BIST status port
# lost more setup than the hold cells had cost (run t29). Letting the balance
# also take off SLVT BUFx2 and giving the register tree only SLVT BUFx12f
# did the same (run t30), so the kinds are those of run t28.
set ::clock_fast_weight 1.0
set ::clock_top_cells $::clock_cells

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
  return $means
}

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

# Last cell of the register tree's delay chain and the tree's pins behind it.
# With no chain the multiplexer also drives the partitions' trunk, which is
# not part of the register tree.
proc register_tree_end {block clock_mux} {
  lassign [chain_end [register_chain_root $block $clock_mux] register_clock_delay*] last pins
  set tree_pins {}
  foreach pin $pins {
    if {![string match partition_clock_* [lindex [split $pin /] 0]]} {
      lappend tree_pins $pin
    }
  }
  return [list $last $tree_pins]
}

# Cells of one kind in a chain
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
proc chain_changes {chain kinds {allowed {}}} {
  if {![llength $allowed]} {
    set allowed $::clock_add_cells
  }
  set changes {{0 0.0 0.0 {}}}
  foreach kind $kinds {
    lassign $kind master kind_slow kind_fast
    set have [kind_count $chain $master]
    set most [expr {$master ni $allowed ? 0 : $::clock_most}]
    set next {}
    foreach change $changes {
      lassign $change cells change_slow change_fast counts
      for {set count [expr {-$have}]} {$count <= $most} {incr count} {
        lappend next [list [expr {$cells + $count * $kind_slow}] [expr {$change_slow + $count * $kind_slow}] \
          [expr {$change_fast + $count * $kind_fast}] [concat $counts $count]]
      }
    }
    set changes $next
  }
  return $changes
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

proc clock_balance {} {
  upvar 1 block block clock_mux clock_mux ring_mux ring_mux
  global clock_cells clock_default
  unset_timing_derate

  # Measured offsets of each row and of the ring tree from the top's registers
  set slow [read_arrivals SS]
  set fast [read_arrivals FF]
  set rows [partition_rows]
  set errors {}
  foreach row $rows {
    set copies [lmap iterm [lindex $row 2] {[$iterm getInst] getName}]
    set offset_slow [mean [lmap copy $copies {dict get $slow $copy}]]
    set offset_fast [mean [lmap copy $copies {dict get $fast $copy}]]
    lappend errors [list [expr {$offset_slow - [dict get $slow top]}] [expr {$offset_fast - [dict get $fast top]}]]
    puts [format "Clock balance: row at %.1f um %+.1f ps at SS, %+.1f ps at FF from the top's registers" \
      [lindex $row 0] {*}[lindex $errors end]]
  }
  lappend errors [list [expr {[dict get $slow ring] - [dict get $slow top]}] [expr {[dict get $fast ring] - [dict get $fast top]}]]
  puts [format "Clock balance: ring tree %+.1f ps at SS, %+.1f ps at FF from the top's registers" {*}[lindex $errors end]]

  # Chains as they stand, each listed from its end up to its start
  set register_root [register_chain_root $block $clock_mux]
  lassign [register_tree_end $block $clock_mux] last tree_pins
  set top_chain [chain_above $block [lindex $tree_pins 0] register_clock_delay*]
  set row_chains [lmap row $rows {chain_above $block "[[lindex $row 1] getName]/A" partition_clock_delay*}]
  lassign [chain_end [$block findInst $ring_mux] ring_clock_delay*] last ring_pins
  set ring_chain [chain_above $block [lindex $ring_pins 0] ring_clock_delay*]
  set group_chains [concat $row_chains [list $ring_chain]]

  # Delay of each kind at SS (late) and FF (early) with no derate, as the
  # chains show it on cells that drive the next cell of their chain, else
  # a chain of that kind without wire in the kit's views
  set delays [dict create]
  foreach chain [concat [list $top_chain] $group_chains] {
    foreach inst [lrange $chain 1 end] {
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      dict lappend delays $master [list \
        [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}] \
        [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]]
    }
  }
  set kinds {}
  foreach master $clock_cells {
    if {[dict exists $delays $master]} {
      set pairs [dict get $delays $master]
      lappend kinds [list $master [mean [lmap pair $pairs {lindex $pair 0}]] [mean [lmap pair $pairs {lindex $pair 1}]]]
    } else {
      lappend kinds [list $master {*}[dict get $clock_default $master]]
    }
    puts [format "Clock balance: %s %.1f ps at SS, %.1f ps at FF" {*}[lindex $kinds end]]
  }

  # The register tree's change first, then each group's best on top of it.
  # Each ps of delay added to a chain costs 0.1 ps against the offsets, the
  # 5% derate that the timing puts on each side of a path whose clock
  # passes the chain, so that insertion is bought only where it pays. The
  # ring tree counts only in shift mode, where hold between the trees binds,
  # so it does not enter the worst.
  set group_options [lmap chain $group_chains {chain_changes $chain $kinds}]
  set row_count [llength $rows]
  set best ""
  foreach top_change [chain_changes $top_chain $kinds $::clock_top_cells] {
    lassign $top_change top_added top_slow top_fast
    set worst 0.0
    set most_added 0.0
    set choice {}
    set index 0
    foreach error $errors options $group_options {
      set group_best ""
      foreach option $options {
        lassign $option group_added group_slow group_fast
        set left_slow [expr {[lindex $error 0] + $group_slow - $top_slow}]
        set left_fast [expr {[lindex $error 1] + $group_fast - $top_fast}]
        set group_worst [expr {max(abs($left_slow), $::clock_fast_weight * abs($left_fast))}]
        set group_cost [expr {$group_worst + 0.1 * $group_added}]
        if {$group_best eq "" || $group_cost < [lindex $group_best 5]} {
          set group_best [list $group_worst $group_added [lindex $option 3] $left_slow $left_fast $group_cost]
        }
      }
      if {$index < $row_count} {
        set worst [expr {max($worst, [lindex $group_best 0])}]
        set most_added [expr {max($most_added, [lindex $group_best 1])}]
      }
      lappend choice $group_best
      incr index
    }
    set cost [expr {$worst + 0.1 * ($top_added + $most_added)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $worst $cost [lindex $top_change 3] $choice]
    }
  }
  lassign $best worst cost top_counts choice
  puts [format "Clock balance: register tree %s; worst row %.1f ps from the registers" \
    [join [lmap kind $kinds count $top_counts {format "%+d %s" $count [lindex $kind 0]}] ", "] $worst]

  # Removals first, from each chain's start, then insertions there
  set removed {}
  set nets {}
  foreach kind $kinds count $top_counts {
    if {$count < 0} {
      take_off $top_chain [lindex $kind 0] [expr {-$count}] removed nets
    }
  }
  foreach chain $group_chains group_best $choice {
    foreach kind $kinds count [lindex $group_best 2] {
      if {$count < 0} {
        take_off $chain [lindex $kind 0] [expr {-$count}] removed nets
      }
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }

  # The chains again after the removals
  lassign [register_tree_end $block $clock_mux] last tree_pins
  set top_chain [chain_above $block [lindex $tree_pins 0] register_clock_delay*]
  lassign [$register_root getLocation] x y
  foreach kind $kinds count $top_counts {
    if {$count > 0} {
      add_at_start $block $top_chain $tree_pins [lindex $kind 0] $count [list [microns $x] [microns $y]] \
        register_clock_delay
      lassign [register_tree_end $block $clock_mux] last tree_pins
      set top_chain [chain_above $block [lindex $tree_pins 0] register_clock_delay*]
    }
  }
  foreach row $rows row_best [lrange $choice 0 end-1] {
    lassign $row row_y driver
    lassign $row_best row_worst row_cells counts left_slow left_fast
    lassign [$driver getLocation] x y
    foreach kind $kinds count $counts {
      if {$count > 0} {
        set chain [chain_above $block "[$driver getName]/A" partition_clock_delay*]
        add_at_start $block $chain [list "[$driver getName]/A"] [lindex $kind 0] $count \
          [list [microns $x] [microns $y]] partition_clock_delay
      }
    }
    puts [format "Clock balance: row at %.1f um, %s, left %+.1f ps at SS and %+.1f ps at FF" $row_y \
      [join [lmap kind $kinds count $counts {format "%+d %s" $count [lindex $kind 0]}] ", "] $left_slow $left_fast]
  }
  lassign [lindex $choice end] ring_worst ring_cells counts left_slow left_fast
  set mux [$block findInst $ring_mux]
  lassign [$mux getLocation] x y
  foreach kind $kinds count $counts {
    if {$count > 0} {
      lassign [chain_end $mux ring_clock_delay*] last ring_pins
      set chain [chain_above $block [lindex $ring_pins 0] ring_clock_delay*]
      add_at_start $block $chain $ring_pins [lindex $kind 0] $count \
        [list [microns $x] [expr {[microns $y] + 2.0}]] ring_clock_delay
    }
  }
  puts [format "Clock balance: ring tree, %s, left %+.1f ps at SS and %+.1f ps at FF" \
    [join [lmap kind $kinds count $counts {format "%+d %s" $count [lindex $kind 0]}] ", "] $left_slow $left_fast]
  puts "Clock balance: [llength $removed] delay cells removed"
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
# output paths as far as flat hold allows, and inputs get delay cells as far
# as setup on the views allows. Hold buffers on outputs that meet setup come
# off as well where flat hold keeps ECO_FLAT_RECOVER_MARGIN without them.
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
    if {[$master isBlock] || ![string match BUF* [$master getName]]} {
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
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "Flat: [llength $removed] hold buffers off $ports output paths"
  return $nets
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
# margin without them, since each costs the input's setup and its budget
proc flat_input_recover {block hold recover} {
  set removed {}
  set nets {}
  set ports 0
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
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "Flat: [llength $removed] hold buffers off $ports input paths"
  return $nets
}

# Delay cells behind the input buffer of each input that misses flat hold,
# the least that reaches the margin while setup on the views keeps 10 ps.
# The new nets carry no extracted wire here, and sign-off read 5.4 ps less
# setup than this session on one such path (run t24).
proc flat_inputs {block hold margin} {
  set cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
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
    foreach cell $cells {
      replace_cell $inst $cell
      set gain  [expr {[get_property [get_ports $port] slack_min] - $before_hold}]
      set setup [get_property [get_ports $port] slack_max]
      if {$setup ne "" && $setup < 10.0} {
        break
      }
      set kept $cell
      if {$gain >= $need} {
        break
      }
    }
    if {$kept eq ""} {
      remove_buffers [get_full_name $inst]
      puts [format "Flat: %s needs %.1f ps of hold, left by setup" $port $need]
      continue
    }
    replace_cell $inst $kept
    incr added
    puts [format "Flat: %s needs %.1f ps, %s gives %.1f ps, setup %s ps" $port $need $kept \
      [expr {[get_property [get_ports $port] slack_min] - $before_hold}] [get_property [get_ports $port] slack_max]]
  }
  puts "Flat: $added delay cells on inputs"
}

# ----------------------------------------------------------------------------
# Step
# ----------------------------------------------------------------------------

remove_fillers
set places [cell_places]
global_route -start_incremental

switch -glob $step {
  trim {
    trim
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
  *:ring {
    delay_ring_inputs $::env(ECO_HOLD_MARGIN)
  }
  *:flat {
    # Outputs and inputs in the functional step, where setup is timed. The
    # shift step takes only the inputs that have no functional path (scan_en),
    # since shift setup would pass delay that the functional step refused.
    lassign [flat_slacks] flat_setup flat_hold flat_timed
    if {$name eq "func"} {
      set removed_nets [flat_outputs $block $flat_setup $flat_hold $::env(ECO_FLAT_MARGIN) \
        $::env(ECO_FLAT_RECOVER_MARGIN)]
      lappend removed_nets {*}[flat_input_recover $block $flat_hold $::env(ECO_FLAT_RECOVER_MARGIN)]
      flat_inputs $block $flat_hold $::env(ECO_FLAT_MARGIN)
    } else {
      flat_inputs $block [dict filter $flat_hold script {port slack} {expr {![dict exists $flat_timed $port]}}] \
        $::env(ECO_FLAT_MARGIN)
    }
  }
  default {
    repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_buffer_percent 40 -verbose
  }
}

if {$step ne "fill"} {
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
  foreach row [partition_rows] {
    lassign [offset [lindex $row 2]] both fast slow
    puts [format "Clock trimmed: row at %.1f um %+.1f ps from its aim (fast %+.1f, slow %+.1f ps)" \
      [lindex $row 0] $both $fast $slow]
  }
  puts [format "Clock trimmed: ring tree %+.1f ps from the main registers" [ring_offset]]
} else {
  extract $to.spef
  slack_summary "After $step"
}
