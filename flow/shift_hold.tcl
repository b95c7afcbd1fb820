# ----------------------------------------------------------------------------
# shift_hold.tcl
# Hold repair in scan-shift mode, between the tree and global routing
# ----------------------------------------------------------------------------

# Run by 'make shift-hold' on the tree stage's database. The flow's stages
# time the functional mode only, where the scan inputs are held to a bound
# with no hold check and the domains are apart; sign-off's shift mode times
# every scan input, port and register pair on scan_clk. Run 07 missed shift
# hold by 77 ps at SS (chain 11's first scan input) and 64 ps at FF (hclk
# registers into clk_core registers). This session reads the shift-mode
# constraints that sign-off reads, with both corners loaded (shift mode has
# no generated clock, so no corner's latency leaks into the other), and
# repairs hold against them with a margin for the routed wires. Functional
# setup is repaired again at global routing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
estimate_parasitics -placement

# Worst hold and setup slack, in the library's ps, and the failing hold
# endpoints at each corner.
proc report_shift {label} {
  foreach corner {slow fast} {
    set worst [sta::worst_slack -min -corner $corner]
    set count [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max 0]]
    utl::info FLW 960 [format "%s shift hold %-4s worst %7.1f ps, %d endpoints below 0" \
        $label $corner $worst $count]
  }
  utl::info FLW 961 [format "%s shift setup worst %.1f ps" $label [sta::worst_slack -max]]
}

report_shift "before"
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_shift "after"

orfs_write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
