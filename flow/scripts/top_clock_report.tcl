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

# With both corners loaded and no derates, the earliest arrival is the fast
# corner's and the latest the slow corner's
proc register_mean {{side min}} {
  return [mean [arrivals [register_clock_pins clk] arrival_${side}_rise]]
}

# Arrival of a partition's registers: pin arrival and the view's own delay
proc partition_arrival {iterm {side min}} {
  set pin [get_pins [pin_name $iterm]]
  set corner [dict get {min fast max slow} $side]
  return [expr {[get_property $pin arrival_${side}_rise] +
                [partition_delay $::partition_tables($corner) [get_property $pin slew_${side}_rise]]}]
}

# Offset of a row from its aim: mean of both corners, fast, slow
proc offset {pins} {
  set fast [expr {[mean [lmap iterm $pins {partition_arrival $iterm min}]] - [register_mean min]}]
  set slow [expr {[mean [lmap iterm $pins {partition_arrival $iterm max}]] - [register_mean max]}]
  return [list [expr {($fast + $slow) / 2.0}] $fast $slow]
}

# Ring registers against main registers, mean of both corners
proc ring_offset {} {
  set ring [register_clock_pins ring_clk]
  set main [register_clock_pins clk]
  set offsets {}
  foreach side {min max} {
    lappend offsets [expr {[mean [arrivals $ring arrival_${side}_rise]] - [mean [arrivals $main arrival_${side}_rise]]}]
  }
  return [mean $offsets]
}

# Where the register tree's delay chain starts: its driver on the trunk, or
# the clock multiplexer in a layout without one
proc register_chain_root {block clock_mux} {
  foreach inst [$block getInsts] {
    if {[string match register_clock_row* [$inst getName]]} {
      return $inst
    }
  }
  return [$block findInst $clock_mux]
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

# Partition rows: {y driver pins}
proc partition_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match partition_clock_row* [$inst getName]]} {
      set pins {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend pins $iterm
        }
      }
      lappend rows [list [microns [lindex [$inst getLocation] 1]] $inst $pins]
    }
  }
  return [lsort -real -index 0 $rows]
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

  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
  }
}
