# ============================================================================
# clock_arrivals.tcl
# Register clock arrivals by partition copy and top group
# ============================================================================

set corner $::env(FLAT_CORNER)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design stash_bridge

read_spef $::env(FLAT_TOP_SPEF)
for {set copy 0} {$copy < 8} {incr copy} {
  read_spef -path u_partition_$copy $::env(FLAT_PARTITION_SPEF)
}

# Nominal delays in the func mode: the derates would only scale both sides
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC_DIR)/stash_bridge_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_groups.tcl]

# Clock pin arrivals of the edge-triggered registers of a clock, register
# files left out, each with its cell's name
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    if {[string match "fakeregfile*" [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "ERROR no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals [get_full_name $cell] $arrival
  }
  return $arrivals
}

# Registers of clk by partition copy or by group of top registers, and those
# of ring_clk apart
set groups [dict create]
foreach {name arrival} [register_arrivals clk] {
  if {[regexp {^(u_partition_[0-7])/} $name -> copy]} {
    dict lappend groups $copy $arrival
  } else {
    dict lappend groups [clock_group $name] $arrival
    dict lappend groups top $arrival
  }
  dict lappend groups all $arrival
}
dict set groups ring [dict values [register_arrivals ring_clk]]

set copies     {u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5
                u_partition_6 u_partition_7}
set top_groups {south row_0 row_1 row_2 row_3 relay config}
set reported   [list all top ring {*}$copies {*}$top_groups]
foreach group $reported {
  if {![dict exists $groups $group] || ![llength [dict get $groups $group]]} {
    puts "ERROR no registers in $group"
    exit 1
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set reference [mean [dict get $groups all]]
puts ""
puts "Register clock arrivals ($corner, nominal, sign-off extraction), ps"
puts [format "%-14s %7s %8s %8s %8s %9s" group count mean min max "from all"]
foreach group $reported {
  set values [dict get $groups $group]
  puts [format "%-14s %7d %8.1f %8.1f %8.1f %+9.1f" $group [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[mean $values] - $reference}]]
}

# Means and counts for the top's clock balance
if {[info exists ::env(ARRIVALS_OUT)]} {
  set stream [open $::env(ARRIVALS_OUT).part w]
  puts $stream "# group mean_ps, then group_count registers ($corner, nominal)"
  foreach group $reported {
    puts $stream [format "%s %.2f" $group [mean [dict get $groups $group]]]
  }
  foreach group [list {*}$copies {*}$top_groups] {
    puts $stream [format "%s_count %d" $group [llength [dict get $groups $group]]]
  }
  close $stream
  file rename -force $::env(ARRIVALS_OUT).part $::env(ARRIVALS_OUT)
}
puts "ARRIVALS DONE $corner"
