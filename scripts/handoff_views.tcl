# ----------------------------------------------------------------------------
# handoff_views.tcl
# Hand-off views of the routed block at one corner
# ----------------------------------------------------------------------------

# Only the corner's own Liberty is loaded. With several corners in one
# session the fast model took the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)

set design $::env(DESIGN_NAME)
set views  $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set spef   $views/$design.spef

# ----------------------------------------------------------------------------
# Abstract, netlists and parasitics
# ----------------------------------------------------------------------------

if {$::env(HANDOFF_PHYSICAL)} {
  # Both options of write_abstract_lef also block the supply straps under the
  # pins (-bloat_factor draws each strap into its blockage), so the chip grid
  # could reach no pin. The abstract blocks every occupied layer over the whole
  # outline, and the M7 blockage is then cut back to leave the M7 supply pins
  # open. No wire of the block lies on those straps, so all stay blocked.
  set lef $views/$design.lef
  log_cmd write_abstract_lef -bloat_occupied_layers $lef

  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M7"} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 986 "no supply pin on M7"
  }

  set stream [open $lef]
  set text [read $stream]
  close $stream
  set obstructions [string first "\n  OBS\n" $text]
  if {$obstructions < 0 || ![regexp -start $obstructions -indices \
        {\n    LAYER M7 ;\n     RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n} $text blockage x0 y0 x1 y1]} {
    utl::error FLW 987 "$lef: no M7 blockage over the outline"
  }
  lassign [lmap range [list $x0 $y0 $x1 $y1] {
    expr {round([string range $text {*}$range] * $micron)}
  }] left bottom right top

  # Slice the outline at the pin edges, and block each slice above, below
  # and between the pins that span it.
  set edges [list $left $right]
  foreach pin $pins {
    lappend edges [lindex $pin 0] [lindex $pin 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach x_low [lrange $edges 0 end-1] x_high [lrange $edges 1 end] {
    if {$x_low < $left || $x_high > $right} continue
    set spans {}
    foreach pin $pins {
      lassign $pin pin_left pin_bottom pin_right pin_top
      if {$pin_left <= $x_low && $pin_right >= $x_high} {
        lappend spans [list $pin_bottom $pin_top]
      }
    }
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_bottom span_top
      if {$span_bottom > $y} {
        lappend rects [list $x_low $y $x_high [expr {min($span_bottom, $top)}]]
      }
      set y [expr {max($y, $span_top)}]
    }
    if {$y < $top} {
      lappend rects [list $x_low $y $x_high $top]
    }
  }

  set lines "\n    LAYER M7 ;\n"
  foreach rect $rects {
    append lines [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {$value / double($micron)}}]]
  }
  set stream [open $lef w]
  puts -nonewline $stream [string replace $text {*}$blockage $lines]
  close $stream
  utl::info FLW 988 "M7 blockage of $lef cut around [llength $pins] supply pins, [llength $rects] rectangles"

  # The netlist for timing and simulation leaves out fill, taps and decaps;
  # the one with supplies keeps every cell of the layout for LVS.
  log_cmd write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  log_cmd write_verilog -include_pwr_gnd $views/${design}_pwr.v

  # The platform has one set of extraction rules, with no corner of its own,
  # so the one SPEF serves every corner.
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

log_cmd read_spef $spef

# write_timing_model adds the clock port's driving cell to every arc, which
# the top would then count twice. The model is written from a copy of the
# functional constraints without set_driving_cell.
set source [open $::env(HANDOFF_SDC)]
set model_sdc $::env(LOG_DIR)/${design}_model.sdc
set copy [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
log_cmd read_sdc $model_sdc
set_propagated_clock [all_clocks]

log_cmd write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
