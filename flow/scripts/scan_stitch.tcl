# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, with lockup latches
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# Flop places only steer the chain order; the real placement follows
global_placement -density [place_density_with_lb_addon] -skip_io

# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------

# A flop's domain is the first driver of its clock that is no buffer, inverter
# or clock gate: a clock port, or a clock multiplexer at the top.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      set input [expr {[string match "ICG*" $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "unclocked"
}

# At the top each branch of the main clock distribution is a domain of its
# own, because its registers share the clock only up to the trunk
set branches [expr {[info exists ::env(CLOCK_GROUPS_TCL)] && $::env(CLOCK_GROUPS_TCL) ne ""}]
if {$branches} {
  source $::env(CLOCK_GROUPS_TCL)
}

set flops {}
set domain_size [dict create]
set domain_y [dict create]
set domain_group [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  set group ""
  if {$branches} {
    set group [expr {$domain eq $::env(CLOCK_GROUPS_ROOT) ? [clock_group [$inst getName]] : "ring"}]
    set domain "$domain $group"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain [expr {double($x) / $units}] [expr {double($y) / $units}]]
  dict incr domain_size $domain
  if {![dict exists $domain_y $domain]} {
    dict set domain_y $domain 0.0
  }
  dict set domain_y $domain [expr {[dict get $domain_y $domain] + double($y) / $units}]
  dict set domain_group $domain $group
}

# Largest domain first, so that a chain crosses domains at most once; the
# top's branches from south to north instead, so that chains stay in strips
set domains {}
if {$branches} {
  set order [lmap {domain size} $domain_size {list $domain [expr {[dict get $domain_y $domain] / $size}] $size}]
  set order [lsort -real -index 1 $order]
} else {
  set order [lmap {domain size} [lsort -stride 2 -index 1 -integer -decreasing $domain_size] {list $domain 0 $size}]
}
foreach item $order {
  lassign $item domain mean_y size
  lappend domains $domain
  puts "Scan domain $domain: $size flops"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Serpentine over strips from south to north, so that chain i lies in the
# i-th sixteenth of the height, beside its scan pins.
set strip [expr {8.64 / 2}]
set keyed {}
foreach flop $flops {
  lassign $flop inst domain x y
  set row [expr {int($y / $strip)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list [lsearch -exact $domains $domain] $row $along $inst $domain]
}
set ordered [lsort -real -index 2 $keyed]
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains $::env(SCAN_CHAINS)
set total  [llength $ordered]
set lockups 0

proc port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc pin_x {block bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

# Each domain's run goes out from the pin edge through its lower half and
# back through its upper half, so that the first and last flops of a chain
# sit by its pins.
proc ends_at_pins {members edge units} {
  set runs {}
  set run {}
  foreach member $members {
    if {[llength $run] && [lindex $member 0] != [lindex $run end 0]} {
      lappend runs $run
      set run {}
    }
    lappend run $member
  }
  lappend runs $run

  set result {}
  foreach run $runs {
    set placed {}
    foreach member $run {
      lassign [[lindex $member 3] getLocation] x y
      lappend placed [list $y [expr {abs(double($x) / $units - $edge)}] $member]
    }
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set out  [lsort -real -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 1 [lrange $placed $half end]]
    foreach item [concat $out $back] {
      lappend result [lindex $item 2]
    }
  }
  return $result
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $ordered $first $last]

  # Head and tail at the pins
  set scan_in [port $block "scan_in\[$chain\]"]
  if {[info exists ::env(SCAN_ENDS_AT_PINS)] && $::env(SCAN_ENDS_AT_PINS)} {
    set members [ends_at_pins $members [pin_x $block $scan_in] $units]
  }

  # No chain ends on a synchronizer's first stage
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [string match "*stage1_q*" [[lindex $members $end 3] getName]]} {
    incr end -1
  }
  if {$end < [llength $members] - 1} {
    set moved [lindex $members $end]
    set members [linsert [lreplace $members $end $end] end $moved]
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }

  set previous_domain ""
  set previous_clock ""
  foreach member $members {
    lassign $member rank row along inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # Lockup latch, open while the launching clock is low
      set latch_name [expr {$branches ? "scan_lockup_[dict get $domain_group $previous_domain]_$lockups" : "scan_lockup_$lockups"}]
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] $latch_name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $previous_clock
      set net [output_net $block $latch Q]
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [output_net $block $inst QN]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
  }

  # The scan output leaves its tie cell for the chain's last flop
  set scan_out [port $block "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} {
    $scan_out disconnect
  }
  $scan_out connect $net
  puts [format "Scan chain %2d: %4d flops, ends at %s" $chain [llength $members] [[lindex $members end 3] getName]]
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}

puts "Scan stitch: $total flops in $chains chains, $lockups lockup latches"
