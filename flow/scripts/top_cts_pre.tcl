# ============================================================================
# top_cts_pre.tcl
# Clock layers, roots and partition pins before the tree
# ============================================================================

# Upper clock nets on M6 and M7
set_routing_layers -clock M6-M7

# The tree builder would put the eight partition clock pins on a macro tree
# of their own beside the registers. They are taken off the clock before the
# tree is built, and top_cts.tcl drives them from a trunk of their own.
set block [ord::get_db_block]
set ::partition_clock_pins {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stash_partition"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::partition_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

if {[llength $::partition_clock_pins] != 8} {
  error "top_cts_pre: [llength $::partition_clock_pins] partition clock pins, 8 expected"
}
puts "Partition clock pins held out of the tree: [llength $::partition_clock_pins]"

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

# No top register takes its clock off the multiplexer. Each group gets a
# root cell at the end of its row's arm, to which top_cts.tcl connects it
# once the trunk stands, and the tree builder builds one local tree below
# each root.
source $::env(CLOCK_GROUPS_TCL)
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set root_net [[[$block findInst $::env(CLOCK_GROUPS_ROOT)] findITerm Y] getNet]

set members [dict create]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set loads {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads [[$load getInst] getName]
      }
    }
    set group [clock_gate_group $loads]
  } else {
    set group [clock_group [$inst getName]]
  }
  dict lappend members $group $iterm
}

# Lockup latches beside the flop that launches into them, past any scan
# buffers, because that flop's group tree clocks them; the placement leaves
# them toward the next domain, up to 600 um away
set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne ""} {
    $inst setLocation {*}[$driver getLocation]
    incr moved
  }
}
puts "Lockup latches moved to their launching flops: $moved"

# Arm ends: the spine between the partition pairs, at each row's clock pins
set pin_places [lmap item $::partition_clock_pins {lrange [[lindex $item 0] getAvgXY] 1 2}]
set spine_x [expr {round([tcl::mathop::+ {*}[lmap place $pin_places {lindex $place 0}]] / double([llength $pin_places]))}]
set rows_y  [lsort -integer -unique [lmap place $pin_places {lindex $place 1}]]
if {[llength $rows_y] != 4} {
  error "top_cts_pre: [llength $rows_y] partition rows, four expected"
}

set group_master [$db findMaster BUFx12f_ASAP7_75t_L]
set clock_nets {}
foreach group [lsort [dict keys $members]] {
  set name clock_group_$group
  set root [odb::dbInst_create $block $group_master $name]
  $root setLocation $spine_x [lindex $rows_y [dict get $::clock_group_arm $group]]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $root_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach iterm [dict get $members $group] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend clock_nets ${name}_net
  puts [format "Clock group %-7s %4d clock pins, row %d arm" $group [llength [dict get $members $group]] \
    [dict get $::clock_group_arm $group]]
}

# Trees on the group nets and the ring clock. The nets behind the clock
# gates, of eight to twelve registers each, stay as they are, so that the
# tree builder balances each gate's branch against the rest of its group;
# the gates are made strong enough to keep the registers' clock slew near
# the tree's own.
set strong_gate [$db findMaster ICGx5_ASAP7_75t_R]
set gates 0
foreach name $clock_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match "ICG*" [[$inst getMaster] getName]]} {
      $inst swapMaster $strong_gate
      incr gates
    }
  }
}
puts "Clock gates made strong: $gates"
set ring_net [[[$block findInst u_clock_mux_ring.u_select] findITerm Y] getNet]
lappend clock_nets [$ring_net getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_nets}"
puts "Clock trees on [llength $clock_nets] nets"

# ----------------------------------------------------------------------------
# Clock multiplexers
# ----------------------------------------------------------------------------

# The tree builder would move the clock multiplexers to the middle of their
# sinks; they stay in the south band, beside the clock pins
set muxes 0
foreach inst [$block getInsts] {
  if {[string match u_clock_mux_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    set_dont_touch [get_cells [$inst getName]]
    incr muxes
  }
}
puts "Clock multiplexer cells held in place: $muxes"

# The scan clock's port buffer, shrunk to a delay cell in placement and kept
# by the resizer as a port buffer, is made strong, as clk has none
set scan_buffers 0
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set_dont_touch [get_cells [$inst getName]]
    incr scan_buffers
  }
}
puts "Scan clock port buffers made strong: $scan_buffers"
