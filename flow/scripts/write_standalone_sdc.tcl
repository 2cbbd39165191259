# ============================================================================
# write_standalone_sdc.tcl
# One mode's hand-off constraints, written out resolved
# ============================================================================

set level     $::env(HANDOFF_LEVEL)
set partition $::env(HANDOFF_PARTITION)
set mode      $::env(HANDOFF_MODE)
set handoff   $::env(HANDOFF)
set kit       $::env(HANDOFF_KIT)
set corners   {SS TT FF}
set folder    $handoff/$level
set signoff   $folder/${level}_$mode.sdc
set output    $folder/${level}_$mode.standalone.sdc

# ----------------------------------------------------------------------------
# Libraries of every corner
# ----------------------------------------------------------------------------

# The kit's own Liberty warns of timing groups on outputs, of arcs that differ
# between its corners and of the register files' one view read at every corner
define_corners {*}$corners
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                        SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$group
    }
  }
  if {$level eq $partition} {
    read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_64x64.lib
    read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_32x46.lib
  }
}
unsuppress_message STA 1111
unsuppress_message STA 1140
unsuppress_message STA 1212

if {$level ne $partition} {
  foreach corner $corners {
    read_liberty -corner $corner $handoff/$partition/${partition}_$corner.lib
  }
}

# ----------------------------------------------------------------------------
# Abstracts, netlist and parasitics
# ----------------------------------------------------------------------------

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$level eq $partition} {
  read_lef $kit/lef/fakeregfile_64x64.lef
  read_lef $kit/lef/fakeregfile_32x46.lef
} else {
  read_lef $handoff/$partition/$partition.lef
}
read_verilog $folder/$level.v
link_design $level

foreach corner $corners {
  read_spef -corner $corner $folder/${level}_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The budgets take their reference register from the propagated clocks of
# the routed layout, as sign-off reads them, so every clock is propagated
# in the file written
set ::clock_tree_built 1
read_sdc $signoff
write_sdc -no_timestamp -digits 4 $output

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# Sign-off reads each corner in a session of its own and may take another
# register there, so the offset of this one from each corner's mean is logged
set stream [open $output]
set text [read $stream]
close $stream
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\] -m(?:in|ax) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
dict for {clock pin} $references {
  set offsets {}
  foreach corner $corners {
    with_output_to_variable arrival [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
      error "no rising arrival of $clock at $pin in $corner: $arrival"
    }
    lappend offsets $corner [format %+.2f [expr {($early + $late) / 2 - [mean_clock_arrival $clock $corner]}]]
  }
  puts "REFERENCE $level $mode $clock $pin $offsets"
}
puts "STANDALONE $level $mode $output"
