# ----------------------------------------------------------------------------
# clock_cells.tcl
# Every cell that drives a clock, with its domain, kind and output net
# ----------------------------------------------------------------------------

# Run at one corner in the functional mode on a database (CHECK_DATABASE).
# A cell belongs to the clock group when an output pin carries a clock, as in
# sign-off's power split. Prints one CELL line a cell for clock_power_parts.py:
# name, master, clocks, output net, its non-default rule, its load count.
#
# With CHECK_ACTIVITY (a sign-off activity file) the session also computes each
# clock cell's power, on CHECK_SPEF or else on placement estimates, and writes
# it to CHECK_POWER_TABLE in sign-off's instances.tsv columns. Run at TT
# (CORNER=TC) for figures comparable with sign-off's. Pins that the file does
# not name take the activity that the timer propagates from the clocks.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
# CHECK_EDIT changes the database in this session only, for a trial
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set table ""
if {[info exists ::env(CHECK_ACTIVITY)] && $::env(CHECK_ACTIVITY) ne ""} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    # the flow's clock-wire setting (cts_prepare.tcl)
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  namespace eval ::so {}
  source $::env(CHECK_ACTIVITY)
  set table [open $::env(CHECK_POWER_TABLE) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
}

set count 0
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} { continue }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net  [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set rule "-"
  set loads 0
  set name "-"
  if {$net ne "NULL"} {
    set name [$net getName]
    if {[$net getNonDefaultRule] ne "NULL"} { set rule [[$net getNonDefaultRule] getName] }
    set loads [expr {[llength [$net getITerms]] - 1}]
  }
  puts [format "CELL %s %s %s %s %s %d" [$inst getName] [[$inst getMaster] getName] \
      [join [lsort [lmap clock $clocks { get_name $clock }]] ,] $name $rule $loads]
  if {$table ne ""} {
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] \
        {*}[sta::instance_power [$pin instance] [sta::cmd_scene]]] \t]
  }
  incr count
}
if {$table ne ""} { close $table }
puts "CELLS $count"
