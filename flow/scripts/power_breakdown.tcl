# ============================================================================
# power_breakdown.tcl
# Per-instance power, role and threshold voltage of one level
# ============================================================================

foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_PORTS POWER_CORNER POWER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner   $::env(POWER_CORNER)
set activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
foreach file [concat $::env(POWER_LIBS) [list $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_PORTS)] $activity] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {$corner eq "TT" && $activity eq ""} {
  error "the TT session needs the workload activity (POWER_ACTIVITY)"
}

# ----------------------------------------------------------------------------
# Design, extraction and workload
# ----------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

# The extraction names its own hierarchy divider, which the reader must use
set divider /
set spef [open $::env(POWER_SPEF)]
while {[gets $spef line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $spef
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# The activity is read at SS too, because the kit's leakage depends on the
# state of the inputs and the duty of every pin sets that state. The file
# keeps its table in the namespace of the sign-off command.
if {$activity ne ""} {
  namespace eval ::so {}
  source $activity
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Roles
# ----------------------------------------------------------------------------

# Clock nets: those the tree builder marked, and every net that a clock gate,
# or a buffer or inverter on a clock net, drives. The register files' clocks
# were held out of the tree, so their nets carry no mark.
set clock_nets {}
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend queue $net
  }
}
foreach db_inst [$block getInsts] {
  if {[string match ICG* [[$db_inst getMaster] getName]]} {
    foreach iterm [$db_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set db_inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$db_inst getMaster] getName]]} continue
    foreach output [$db_inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "Clock nets: [dict size $clock_nets]"

proc on_clock {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [dict exists $::clock_nets [$net getName]]}]
}

proc drives_clock {db_inst} {
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [on_clock $iterm]} {
      return 1
    }
  }
  return 0
}

proc role_of {name master db_inst} {
  set type [[$db_inst getMaster] getType]
  switch -glob -- $master {
    TAPCELL* - FILLER* - DECAP* { return physical }
  }
  if {[string match CORE_* $type] && $type ne "CORE"} {
    return physical
  }
  if {$type eq "BLOCK"} {
    return macro
  }
  switch -glob -- $master {
    DFF* - SDF* - DLL* - DHL* { return register }
    ICG* { return clock }
  }
  if {[drives_clock $db_inst]} {
    return clock
  }
  if {[regexp {^(hold|ring_hold|flat_hold)} $name] || [string match HB* $master]} {
    return hold
  }
  if {[regexp {^(input|output|load_slew|rebuffer|max_length|wire|split)} $name] || [string match BUF* $master]} {
    return repeater
  }
  return logic
}

# Table names by database name. A register's gate is written under the name
# of the gate's own row, because the database name can differ from it in its
# escapes.
set table_names {}
foreach inst [sta::network_leaf_instances] {
  dict set table_names [[sta::sta_to_db_inst $inst] getName] [string map {\\ {}} [get_full_name $inst]]
}

# Clock gate of a register: up its clock net through buffers and inverters
proc gate_of {db_iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$db_iterm getNet]
    if {$net eq "NULL"} {
      return -
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return -
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {![dict exists $::table_names [$inst getName]]} {
        error "clock gate [$inst getName] is no leaf instance of the timing network"
      }
      return [dict get $::table_names [$inst getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return -
    }
    set db_iterm NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set db_iterm $iterm
        break
      }
    }
    if {$db_iterm eq "NULL"} {
      return -
    }
  }
  error "clock path above [$db_iterm getName] longer than 64 cells"
}

proc pin_of {inst port} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set rows      {}
set registers {}
set drivers   {}
set off_clock 0
foreach inst [sta::network_leaf_instances] {
  set name      [string map {\\ {}} [get_full_name $inst]]
  set db_inst   [sta::sta_to_db_inst $inst]
  set db_master [$db_inst getMaster]
  set master    [$db_master getName]
  set role      [role_of $name $master $db_inst]
  if {$role eq "macro"} {
    set vt macro
  } elseif {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    error "no threshold voltage in the master $master of $name"
  }
  set area [expr {double([$db_master getWidth]) * [$db_master getHeight] / $dbu / $dbu}]
  lassign [sta::instance_power $inst $scene] internal switching leakage

  set gate -
  set clock_density -
  set gated_density -
  if {$role eq "register"} {
    set clock_iterm [$db_inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
      error "register $name ($master) has no CLK pin"
    }
    if {![on_clock $clock_iterm]} {
      incr off_clock
    }
    set gate [gate_of $clock_iterm]
    lappend registers $inst
  }
  if {$role eq "macro"} {
    foreach iterm [$db_inst getITerms] {
      if {[$iterm isInputSignal] && [on_clock $iterm]} {
        set gate [gate_of $iterm]
        break
      }
    }
  }
  if {[string match ICG* $master] && $activity ne ""} {
    set clock_density [lindex [get_property [pin_of $inst CLK] activity] 0]
    set gated_density [lindex [get_property [pin_of $inst GCLK] activity] 0]
  }
  if {$role eq "clock"} {
    dict incr drivers [regsub {x[0-9p]+[a-z_]*_ASAP7_75t_.*$} $master {}]
  }
  dict set rows $name [list $name $master $vt [format %.4f $area] $role $internal $switching $leakage - $gate \
                         $clock_density $gated_density]
}
puts "Clock cells by master: $drivers"
puts "Register clock pins off the clock nets: $off_clock"

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

# The internal power of a register is not split by pin, so every other pin of
# the registers is made quiet and what the register draws then is its clock
# pin's share. The duty stays, because it selects the state of the tables.
# All duties are read before the first pin is set, because every change makes
# the next read propagate the activities again.
if {$corner eq "TT"} {
  set quiet {}
  foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq "CLK" || [get_property $pin direction] ni {input output}} continue
      lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
  }
  foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0 $duty
  }
  foreach inst $registers {
    set name [string map {\\ {}} [get_full_name $inst]]
    set row  [dict get $rows $name]
    dict set rows $name [lreplace $row 8 8 [lindex [sta::instance_power $inst $scene] 0]]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set table [open $::env(POWER_TABLE).part w]
puts $table "# corner $corner, activity [expr {$activity eq {} ? {none} : $activity}]"
puts $table [join {instance master vt area_um2 role internal_w switching_w leakage_w clock_pin_w gate
                   clock_density gated_density} \t]
dict for {name row} $rows {
  puts $table [join $row \t]
}
close $table
file rename -force $::env(POWER_TABLE).part $::env(POWER_TABLE)
puts "POWER TABLE [dict size $rows] instances, corner $corner: $::env(POWER_TABLE)"
