# ----------------------------------------------------------------------------
# eco_hold.tcl
# Hold repair on the routed database at one corner
# ----------------------------------------------------------------------------

# Run with one corner's Liberty loaded (CORNER=BC, CORNERS empty), because
# sign-off reads each corner alone and a session with both loaded gives the
# divided clocks the slow latency up to the divider. ECO_INPUT is the routed
# database, ECO_OUTPUT the repaired one, ECO_SDC the mode's constraints.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing from the routed wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_hold_before.spef
write_spef $spef
read_spef $spef

proc hold_summary {label} {
  set failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
                            -endpoint_path_count 1]]
  utl::info FLW 970 [format "%s: worst hold %.1f ps, %d endpoints failing, setup %.1f ps" \
      $label [worst_slack -min] $failing [worst_slack -max]]
}
hold_summary "before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells that stay put keep their wires; only nets on new or moved cells are
# rerouted.
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 971 "[dict size $touched] nets rerouted"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_hold_after.spef
write_spef $spef
read_spef $spef
hold_summary "after"

write_db $::env(ECO_OUTPUT)
