# ============================================================================
# handoff_load.tcl
# One level's hand-off views read back into the timer
# ============================================================================

set level   $::env(HANDOFF_LEVEL)
set folder  $::env(HANDOFF_FOLDER)
set corners $::env(HANDOFF_CORNERS)
set session $::env(HANDOFF_SESSION)
set standalone [expr {[info exists ::env(HANDOFF_STANDALONE)] && $::env(HANDOFF_STANDALONE)}]

proc say {args} {
  puts "HANDOFF [join $args]"
}

proc libraries {} {
  set names {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend names [[$iterator next] name]
  }
  $iterator finish
  return $names
}

proc load_count {net} {
  llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                  [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

if {[catch {
  define_corners {*}$corners

  if {$session eq "views"} {

    # --------------------------------------------------------------------------
    # Timing views, one library a corner
    # --------------------------------------------------------------------------

    foreach corner $corners {
      set before [libraries]
      read_liberty -corner $corner $folder/${level}_$corner.lib
      set added [lmap name [libraries] { if {$name in $before} continue; set name }]
      if {[llength $added] != 1} {
        error "${level}_$corner.lib gave [llength $added] new libraries"
      }
      set cell [[sta::find_liberty [lindex $added 0]] find_liberty_cell $level]
      if {$cell eq "NULL" || $cell eq ""} {
        say MISSING libcell $corner $level
        continue
      }
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        set kind [expr {[$port is_pwr_gnd] ? "power" : "signal"}]
        if {[$port is_bus]} {
          set members [$port member_iterator]
          while {[$members has_next]} {
            say LIBPIN $corner $kind [get_name [$members next]]
          }
          $members finish
        } else {
          say LIBPIN $corner $kind [get_name $port]
        }
      }
      $ports finish
    }

    # --------------------------------------------------------------------------
    # Abstract
    # --------------------------------------------------------------------------

    read_lef $::env(HANDOFF_TECH_LEF)
    read_lef $folder/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL" || $master eq ""} {
      say MISSING lefmacro $level
    } else {
      set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
      say SIZE [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
      foreach term [$master getMTerms] {
        say LEFPIN [string tolower [$term getSigType]] [$term getName]
      }
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        say OBS [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
          [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]
      }
    }

  } else {

    # --------------------------------------------------------------------------
    # Kit and block libraries of every corner
    # --------------------------------------------------------------------------

    # The kit's own Liberty warns of timing groups on outputs, of arcs that
    # differ between its corners and, for the register files that have one
    # view for every corner, of a library read twice. They are held back for
    # the kit alone, so that every warning on a hand-off file still counts.
    suppress_message STA 1111
    suppress_message STA 1140
    suppress_message STA 1212
    foreach corner $corners {
      foreach lib $::env(HANDOFF_KIT_LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }
    unsuppress_message STA 1111
    unsuppress_message STA 1140
    unsuppress_message STA 1212
    foreach corner $corners {
      foreach lib $::env(HANDOFF_BLOCK_LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }

    # --------------------------------------------------------------------------
    # Abstracts and netlist
    # --------------------------------------------------------------------------

    read_lef $::env(HANDOFF_TECH_LEF)
    foreach lef $::env(HANDOFF_LEFS) {
      read_lef $lef
    }
    read_verilog $folder/$level.v
    link_design $level

    foreach port [get_ports *] {
      say PORT [get_property $port direction] [get_full_name $port]
    }
    set blocks {}
    foreach instance [get_cells *] {
      set master [[sta::sta_to_db_inst $instance] getMaster]
      if {[$master isBlock]} {
        dict incr blocks [$master getName]
      }
    }
    dict for {name count} $blocks {
      say BLOCK $name $count
    }
    say LINKED instances [llength [get_cells *]] ports [llength [get_ports *]]

    # --------------------------------------------------------------------------
    # Parasitics of every corner
    # --------------------------------------------------------------------------

    # A driver whose net has no load (an unused input port, a spare tie
    # cell) is left out of the extraction, so only loaded nets must be annotated.
    # The parasitics are read without -name, which would keep them apart from
    # the corner's timing. The stand-alone constraints are read without them.
    set annotated [expr {$standalone ? {} : $corners}]
    foreach corner $annotated {
      read_spef -corner $corner $folder/${level}_$corner.spef
      with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
      set drivers 0
      set loaded 0
      foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
          continue
        }
        incr drivers
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]

        # An output pin left unconnected, such as the unused carry of a half
        # adder, has no net and nothing to annotate
        if {$net eq "NULL"} {
          continue
        }
        if {![llength $net] || [load_count $net]} {
          incr loaded
          say UNANNOTATED $corner $name
        }
      }
      if {![regexp {Found (\d+) unannotated drivers} $text -> found] || $found != $drivers} {
        error "unparsed annotation report at $corner: $text"
      }
      say PARASITICS $corner unannotated $drivers loaded $loaded
    }

    # --------------------------------------------------------------------------
    # Constraints of the mode
    # --------------------------------------------------------------------------

    # The sign-off set is read on the routed layout, as sign-off reads it, so
    # that the budgets take their reference register from the propagated
    # clocks. The stand-alone set must read without the sign-off command's
    # helper, so any file that it sources stops the session.
    if {$standalone} {
      rename source ::handoff_source
      proc source {args} {
        error "[lindex $args end] sourced by a stand-alone constraint file"
      }
      read_sdc $folder/$::env(HANDOFF_SDC)
      rename source {}
      rename ::handoff_source source
    } else {
      set ::clock_tree_built 1
      read_sdc $folder/$::env(HANDOFF_SDC)
    }
    write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
    say SDC $session clocks [llength [all_clocks]]
  }
} message]} {
  say ERROR [string map {"\n" " "} $message]
  exit 1
}

say DONE $session
