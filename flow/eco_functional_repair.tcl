# ----------------------------------------------------------------------------
# eco_functional_repair.tcl
# Slew and hold repair after the functional edit
# ----------------------------------------------------------------------------

# Run by 'make eco-layout' when a list of flow/eco.tcl (list mode) on the
# routed edit shows a data pin over its slew limit or a negative hold slack.
# Reads 5_2_eco.odb and the lists (FUNCTIONAL_LISTS), and writes
# 5_2_repair<FUNCTIONAL_ROUND>.odb, its DEF and the nets to route, for
# eco_functional_route.tcl, which routes every net again from the guides.
# The repair cells take free sites as the edit's cells do, so no other cell
# moves. The clock
# tree is not the edit's to change: a clock pin in a list stops the repair.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_functional_sites.tcl

read_db $::env(RESULTS_DIR)/5_2_eco.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set round $::env(FUNCTIONAL_ROUND)
set stem  5_2_repair$round

# Nets that the repair leaves alone keep their guides.
source $::env(FLOW_SCRIPTS)/ndr_layers.tcl
global_route -start_incremental

# The flow's hold cells (HB*xp*) are on the don't-use list.
set slew_buffer BUFx6f_ASAP7_75t_SL
set hold_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------

# slews: {net {pins}}, holds: {pin slack}, misses only
set slews {}
set holds {}
foreach file $::env(FUNCTIONAL_LISTS) {
  set stream [open $file]
  foreach line [split [string trim [read $stream]] \n] {
    switch -- [lindex $line 0] {
      slew {
        lassign $line - net pin value
        if {![dict exists $slews $net] || [lsearch -exact [dict get $slews $net] $pin] < 0} {
          dict lappend slews $net $pin
        }
      }
      hold {
        lassign $line - pin value
        if {$value >= 0} { continue }
        if {![dict exists $holds $pin] || $value < [dict get $holds $pin]} { dict set holds $pin $value }
      }
      clock {
        utl::error FLW 830 "$file: clock pin miss after the functional edit: $line"
      }
      domain - "" {}
      default { utl::error FLW 831 "$file: unparsed line: $line" }
    }
  }
  close $stream
}
utl::info FLW 832 "round $round: [dict size $slews] slew nets, [dict size $holds] hold endpoints"
if {![dict size $slews] && ![dict size $holds]} { utl::error FLW 833 "round $round: nothing to mend" }

# ----------------------------------------------------------------------------
# Repair cells
# ----------------------------------------------------------------------------

set added   {}
set changed {}

proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# insert_buffer appends a number to the names it is given, so the new cell
# is found as the driver of the first load pin.
proc insert_repair {net pins cell name} {
  insert_buffer -net $net -load_pins $pins -buffer_cell $cell -location [pins_centre $pins] \
      -buffer_name $name -net_name ${name}_net
  set load_net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]]
  set inst [[$load_net getFirstOutput] getInst]
  lappend ::added $inst
  lappend ::changed [sta::sta_to_db_net [get_nets $net]] $load_net
  utl::info FLW 834 "[$inst getName] ($cell) ahead of $pins on $net"
}

set index 0
dict for {net pins} $slews {
  incr index
  insert_repair $net $pins $slew_buffer eco_functional_r${round}_slew$index
}
set index 0
dict for {pin slack} $holds {
  incr index
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  insert_repair $net [list $pin] $hold_buffer eco_functional_r${round}_hold$index
}

# ----------------------------------------------------------------------------
# Placement and output
# ----------------------------------------------------------------------------

# insert_buffer places each cell at its target, over other cells; it is
# taken out of the rows before the free sites are searched.
set targets {}
foreach inst $added {
  dict set targets [$inst getName] [$inst getLocation]
  $inst setPlacementStatus NONE
}
site_rows_build
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  site_place $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
site_legalize $added
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental

set names {}
foreach net [lsort -unique $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend names [$net getName]
}
set stream [open $::env(RESULTS_DIR)/${stem}_nets.txt w]
puts $stream [join [lsort -unique $names] \n]
close $stream

log_cmd write_db $::env(RESULTS_DIR)/$stem.odb
write_def $::env(RESULTS_DIR)/$stem.def
write_verilog $::env(RESULTS_DIR)/$stem.v
