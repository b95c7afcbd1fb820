# ----------------------------------------------------------------------------
# eco_functional_route.tcl
# Routes every net of an edit again from new guides
# ----------------------------------------------------------------------------

# Run by 'make eco-layout' on FUNCTIONAL_STEM.odb, an edit's database
# (the edit itself or a repair round), whose guides the edit left: the
# release's for every net it did not change, and new ones for those it did.
# Every signal and clock net loses its detailed wires, and the session
# routes them all again from the guides, as the post-route ECO stage
# (flow/eco.tcl) does after each of its edits, and writes 5_2_eco.odb. Any
# wire may move. Pins, pin order, outline, clock-tree cells and placement
# stay as the edit left them, which the sign-off's [frozen] holds.
#
# Keeping the release's wires was tried first and left: the held nets were
# special nets in a session of their own, and the router's rule check leaves
# special wires out of corner spacing, so the spliced result broke M2 and M3
# corner spacing at sign-off (the record of run 30 names the commits). New
# guides for every net (trial run 33a) gave hold and slew misses that the
# release's guides did not.
#
# Cost: detailed routing took about 30 minutes and 25 GB at twelve threads
# in the post-route ECO stage. A violation left stops the session.

source $::env(SCRIPTS_DIR)/util.tcl
set stem $::env(FUNCTIONAL_STEM)

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(FLOW_SCRIPTS)/ndr_layers.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} { continue }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
utl::info FLW 853 "$cleared nets to route from their guides"

# The main routing's options, as detail_route.tcl gives them
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 \
    -drc_report_iter_step 5 {*}$arguments

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} { incr unrouted }
}
set violations 0
set stream [open $::env(REPORTS_DIR)/${stem}_drc.rpt]
foreach line [split [read $stream] \n] {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $stream
# Nets without wires are counted for the log only: the sign-off's routing
# check judges them.
utl::info FLW 855 "$violations violations left, $unrouted nets of two or more pins without wires"
if {$violations} { utl::error FLW 847 "$stem: routing left $violations violations" }

log_cmd write_db $::env(RESULTS_DIR)/5_2_eco.odb
