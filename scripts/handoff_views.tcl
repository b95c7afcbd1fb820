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
  log_cmd write_abstract_lef -bloat_occupied_layers $views/$design.lef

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
