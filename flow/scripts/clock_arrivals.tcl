# ============================================================================
# clock_arrivals.tcl
# Register clock arrivals by partition copy and top unit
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

# Edge-triggered registers of clk, macros left out, by partition copy or by
# the top unit that holds them
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
  set cell [get_cells -of_objects $pin]
  if {[string match "fakeregfile*" [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  set name [get_full_name $pin]
  if {[regexp {^(u_partition_[0-7])/} $name -> copy]} {
    set group $copy
  } elseif {[regexp {^(u_[a-z_]+?)(_[0-9])?\.} $name -> unit index]} {
    set group "top $unit$index"
  } else {
    set group "top other"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    puts "ERROR no clock arrival at $name"
    exit 1
  }
  dict lappend groups $group $arrival
  if {[string match "top *" $group]} {
    dict lappend groups "top, all registers" $arrival
  } else {
    dict lappend groups "partitions, all registers" $arrival
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set reference [mean [dict get $groups "top, all registers"]]
puts ""
puts "Register clock arrivals ($corner, nominal, sign-off extraction), ps"
puts [format "%-28s %7s %8s %8s %8s %9s" group count mean min max "from top"]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  puts [format "%-28s %7d %8.1f %8.1f %8.1f %+9.1f" $group [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[mean $values] - $reference}]]
}
# The ring registers against the same reference; in shift mode the scan
# clock drives both trees
set ring {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks ring_clk]] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend ring $arrival
  }
}
if {![llength $ring]} {
  puts "ERROR no ring_clk registers"
  exit 1
}
puts [format "%-28s %7d %8.1f %8.1f %8.1f %+9.1f" "ring registers (ring_clk)" [llength $ring] [mean $ring] \
  [tcl::mathfunc::min {*}$ring] [tcl::mathfunc::max {*}$ring] [expr {[mean $ring] - $reference}]]

# Means for the top's clock balance
if {[info exists ::env(ARRIVALS_OUT)]} {
  set stream [open $::env(ARRIVALS_OUT).part w]
  puts $stream "# group mean_ps ($corner, nominal)"
  puts $stream [format "top %.2f" $reference]
  puts $stream [format "ring %.2f" [mean $ring]]
  for {set copy 0} {$copy < 8} {incr copy} {
    puts $stream [format "u_partition_%d %.2f" $copy [mean [dict get $groups u_partition_$copy]]]
  }
  close $stream
  file rename -force $::env(ARRIVALS_OUT).part $::env(ARRIVALS_OUT)
}
puts "ARRIVALS DONE $corner"
