# ============================================================================
# partition_eco.tcl
# Timing repair on the routed partition
# ============================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# The constraints are read again on the extracted layout, so that the port
# budgets count from this layout's mean register arrival, as at sign-off; the
# parasitics are read once more because the constraints set the port loads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]

puts "Before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Cells as routed
# ----------------------------------------------------------------------------

remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# A scan input's window lies between hold at FF, against a reference register
# that is early there, and setup at SS, against one that is late, and the
# repair above gives up on such ends after a few passes. Delay cells go on at
# the chain head's scan input, one at a time, each the slowest of BUFx2 in
# RVT, LVT and SLVT that leaves setup its margin; a cell that does not is
# taken out again. Their chain heads keep their clocks.
proc undo_delay_cell {block end} {
  set load [get_pins $end]
  set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set scan_delays 0
set scan_ends {}
foreach path_end [find_timing_paths -from [get_ports scan_in*] -path_delay min -group_path_count 100 \
                    -endpoint_path_count 1 -slack_max $::env(SCAN_HOLD_MARGIN)] {
  set end [get_full_name [[$path_end path] pin]]
  lappend scan_ends [get_full_name [get_property [get_pins $end] instance]]
  for {set count 0} {$count < 4 && [get_property [get_pins $end] slack_min] < $::env(SCAN_HOLD_MARGIN)} {incr count} {
    set kept 0
    foreach cell {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $end] -buffer_name scan_hold -net_name scan_hold_net
      if {[get_property [get_pins $end] slack_max] >= $::env(SETUP_SLACK_MARGIN)} {
        set kept 1
        break
      }
      undo_delay_cell $block $end
    }
    if {!$kept} {
      break
    }
    incr scan_delays
  }
  # What one more cell cannot take, a larger buffer on the path may: its
  # delay grows by a few ps at FF
  set path_cells {}
  foreach path_end [find_timing_paths -to [get_pins $end] -path_delay min -group_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]] && [get_full_name $cell] ni $path_cells} {
        lappend path_cells [get_full_name $cell]
      }
    }
  }
  foreach name $path_cells {
    if {[get_property [get_pins $end] slack_min] >= $::env(SCAN_HOLD_MARGIN)} {
      break
    }
    set master [get_property [get_cells $name] ref_name]
    foreach size {3 4 5} {
      set target [regsub {^BUFx[0-9]+f?_} $master "BUFx${size}_"]
      if {$target eq $master || ![llength [get_lib_cells -quiet */$target]]} {
        continue
      }
      set hold [get_property [get_pins $end] slack_min]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
      if {[get_property [get_pins $end] slack_max] >= $::env(SETUP_SLACK_MARGIN) &&
          [get_property [get_pins $end] slack_min] > $hold} {
        set master $target
        incr scan_delays
        if {[get_property [get_pins $end] slack_min] >= $::env(SCAN_HOLD_MARGIN)} {
          break
        }
      } else {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  puts [format "Scan input: %s hold %.1f ps, setup %.1f ps" $end [get_property [get_pins $end] slack_min] \
          [get_property [get_pins $end] slack_max]]
}
puts "Scan input: $scan_delays delay cells and larger buffers"

# ----------------------------------------------------------------------------
# Registers on a late branch
# ----------------------------------------------------------------------------

# A register that still misses hold has too little setup slack to pay for a
# delay cell; such a register is found on a branch whose wire makes it late
# at the fast corner alone. Its clock pin moves to a neighbour's leaf of the
# ungated tree whose arrival lies nearest the register means at both corners.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

set slow_latencies {}
set fast_latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string is double -strict $late] && $late > -1e6 && $early > -1e6} {
    lappend slow_latencies $late
    lappend fast_latencies $early
  }
}
set slow_mean [expr {[tcl::mathop::+ {*}$slow_latencies] / [llength $slow_latencies]}]
set fast_mean [expr {[tcl::mathop::+ {*}$fast_latencies] / [llength $fast_latencies]}]

set units [$block getDbUnitsPerMicron]
set moved_clocks {}
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {![ungated [$clock_pin getNet]] || [string map {\\ {}} [$inst getName]] in $scan_ends} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set least 1e9
  foreach other [$block getInsts] {
    set other_clock [$other findITerm CLK]
    if {$other_clock eq "NULL" || [string match "ICG*" [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > 25 * $units} {
      continue
    }
    set net [$other_clock getNet]
    if {$net eq "NULL" || $net eq [$clock_pin getNet] || ![ungated $net]} {
      continue
    }
    set driver [driver_pin $net]
    set cost [expr {abs([get_property $driver arrival_min_rise] - $fast_mean) +
                    abs([get_property $driver arrival_max_rise] - $slow_mean)}]
    if {$cost < $least} {
      set best $net
      set least $cost
    }
  }
  if {$best ne ""} {
    lappend moved_clocks [$clock_pin getNet] $best
    puts "ECO: [$inst getName] moves from [[$clock_pin getNet] getName] to [$best getName]"
    $clock_pin disconnect
    $clock_pin connect $best
  }
}
if {[llength $moved_clocks]} {
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement

# Wires of every net whose cells are new, resized or moved are routed again
set touched [dict create]
foreach inst [$block getInsts] {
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
foreach net $moved_clocks {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Threshold voltage recovery
# ----------------------------------------------------------------------------

# On the routed wires, with the layout constraints, which leave the test
# inputs free and so time every mode at the functional period. The port
# paths take part where VT_PORT_PATHS is 1: their slack is read against the
# port budgets, the views are written afterwards, and the top is judged on
# flat timing. Otherwise cells on a path from an input port or to an output
# port keep their masters, so the partition's timing views stay as they are.
source [file join [file dirname [info script]] vt_recover.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set boundary [dict create]
if {!$::env(VT_PORT_PATHS)} {
  foreach cell_name [vt_cone [get_nets -quiet -of_objects [all_inputs -no_clocks]] out] {
    dict set boundary $cell_name 1
  }
  set outputs [vt_cone [get_nets -quiet -of_objects [all_outputs]] in]
  foreach cell_name $outputs {
    dict set boundary $cell_name 1
  }

  # On the paths to the outputs, every load of a net that such a path takes
  # keeps its master too, since a new master's pin load moved the views by up
  # to 0.3 ps (run p19)
  foreach cell_name $outputs {
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $cell_name]]] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set boundary [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
}
set inside {}
foreach inst [get_cells *] {
  if {![dict exists $boundary [get_full_name $inst]]} {
    lappend inside $inst
  }
}
puts "VT: [dict size $boundary] cells on port paths kept"
set slew_before [sta::max_slew_violation_count]
set cap_before  [sta::max_capacitance_violation_count]
set swaps [vt_recover [vt_candidates $inside] $::env(VT_SETUP_GUARD)]
set swaps [vt_limits $swaps $slew_before $cap_before]
set swaps [vt_protect $swaps $::env(VT_SETUP_GUARD) $::env(VT_HOLD_GUARD)]
vt_summary partition $swaps
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
