# ============================================================================
# clock_groups.tcl
# Top register groups of the main clock distribution
# ============================================================================

# Each group of top registers hangs on the row arm of the partition clock
# trunk nearest to where it is placed (Specification, section 11)
set ::clock_group_arm {
  south   0
  row_0   0
  row_1   1
  relay   1
  config  2
  row_2   2
  row_3   3
}

# Group of a top instance by its hierarchical name, either separator.
# Lockup latches carry the group of the flop that launches into them.
proc clock_group {name} {
  set name [string trimleft $name \\]
  if {[regexp {^scan_lockup_([a-z]+(_[0-9])?)_[0-9]+$} $name -> group]} {
    return $group
  }
  if {[regexp {^u_(station|throttle)_([0-3])[./]} $name -> unit row]} {
    return row_$row
  }
  if {[regexp {^u_station_relay[./]} $name]} {
    return relay
  }
  if {[regexp {^u_ring[./]} $name]} {
    return config
  }
  return south
}

# Group of a clock gate, by the most registers behind it
proc clock_gate_group {names} {
  set counts [dict create]
  foreach name $names {
    dict incr counts [clock_group $name]
  }
  if {![dict size $counts]} {
    return south
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}
