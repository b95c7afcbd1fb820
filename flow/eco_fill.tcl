# ----------------------------------------------------------------------------
# eco_fill.tcl
# Filler cells on the ECO's database
# ----------------------------------------------------------------------------

# Run by 'make eco-finish' in place of the flow's fill step, whose script
# reads 5_2_route.odb: this one reads the ECO's 5_2_eco.odb and writes
# 5_3_fillcell.odb, so that the routed database stays as the router wrote it.
# The rest is the flow's fillcell.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
if {![file exists $::env(RESULTS_DIR)/5_2_eco.odb]} {
  utl::error FLW 993 "5_2_eco.odb not found: run 'make eco' first"
}
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  load_design 5_2_eco.odb 5_1_grt.sdc
  source_step_tcl PRE FILLCELL
  set_propagated_clock [all_clocks]
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
} else {
  log_cmd exec cp $::env(RESULTS_DIR)/5_2_eco.odb $::env(RESULTS_DIR)/5_3_fillcell.odb
}
source_step_tcl POST FILLCELL
