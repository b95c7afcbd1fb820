# ----------------------------------------------------------------------------
# post_floorplan.tcl
# Floorplan additions ahead of macro placement
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/divider_flops.tcl
source $::env(FLOW_SCRIPTS)/divider_paths.tcl
