# ============================================================================
# partition_views.tcl
# Abstract and one corner's timing view of the partition
# ============================================================================

set corner $::env(CORNERS)
set suffix [dict get {slow SS typ TT fast FF} $corner]
set design $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Layout of this corner
# ----------------------------------------------------------------------------

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The parasitics are the sign-off command's extraction of this corner, so
# that the top is closed on the arrivals that flat timing also reads
# The view is written without driving cells, because the model would count
# the clock port's driver into every arc, and with one corner loaded, because
# the model otherwise takes the slow clock-to-output at every corner.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$suffix -cell_name $design $::env(VIEW_OUT)/${design}_$suffix.lib

# ----------------------------------------------------------------------------
# Abstract with the M6 reservation open
# ----------------------------------------------------------------------------

# The slow session alone writes the abstract
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]

  source $::env(PROJECT_ROOT)/flow/scripts/open_m6_reservation.tcl
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$design.blocked.lef

  # Every layer in use is closed over the die, M6 too, since straps and wires
  # run on it; its obstruction is drawn again between the reserved bands.
  set m6_rects {}
  set low [$die yMin]
  foreach band $bands {
    lassign $band band_low band_high
    if {$band_low > $low} {
      lappend m6_rects [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $units}] \
        [expr {double($low) / $units}] [expr {double([$die xMax]) / $units}] [expr {double($band_low) / $units}]]
    }
    set low $band_high
  }
  lappend m6_rects [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $units}] \
    [expr {double($low) / $units}] [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

  set source [open $::env(VIEW_OUT)/$design.blocked.lef]
  set target [open $::env(VIEW_OUT)/$design.lef w]
  set in_obstruction 0
  set layer ""
  foreach line [split [string trimright [read $source] "\n"] "\n"] {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $word eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && $word eq "LAYER"} {
      set layer [lindex $line 1]
      if {$layer eq "M6"} {
        puts $target $line
        puts $target [join $m6_rects "\n"]
        continue
      }
    }
    if {$in_obstruction && $layer eq "M6"} {
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $::env(VIEW_OUT)/$design.blocked.lef
  puts "Abstract: [llength $bands] reserved M6 bands open, [llength $m6_rects] M6 obstructions"
}
