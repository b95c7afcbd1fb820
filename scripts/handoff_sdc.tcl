# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# One mode's constraints as the routed block reads them
# ----------------------------------------------------------------------------

# The port budgets refer to the register nearest the mean clock arrival, so
# the mode's SDC is read against the built trees with the extracted wires at
# the flow's own corners, and written out as plain commands.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)

set design $::env(DESIGN_NAME)
set views  $::env(HANDOFF_DIR)
set mode   $::env(HANDOFF_MODE)

foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $views/$design.spef
}

set ::clock_tree_built 1
log_cmd read_sdc $::env(HANDOFF_SDC)

log_cmd write_sdc -no_timestamp $views/${design}_$mode.sdc
