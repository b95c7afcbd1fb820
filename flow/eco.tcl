# ----------------------------------------------------------------------------
# eco.tcl
# Post-route slew, clock-pin slew and hold fixes
# ----------------------------------------------------------------------------

# Run by 'make eco' on the detailed-routed database, before fill. The shift
# pass (ECO_MODE shift) times ECO_DATABASE in scan-shift mode and lists its
# hold endpoints in ECO_HOLD_PINS; the functional pass reads that list,
# repairs everything on 5_2_route.odb and writes 5_2_eco.odb. Both passes
# time the extracted wires at both corners, as sign-off does.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(ECO_MODE)
if {$mode eq "shift"} {
  read_db $::env(RESULTS_DIR)/$::env(ECO_DATABASE)
} else {
  read_db $::env(RESULTS_DIR)/5_2_route.odb
}
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/ndr_layers.tcl
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(PROJECT_SDC)}]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Limits (ps)
# ----------------------------------------------------------------------------

# The session reads sign-off's slews to the picosecond at SS and FF (FF
# reads about 5% above SS on the long data nets), so the margins cover only
# the rerouted wires. Clock pins are read at SS against the TT limit, which
# is conservative: SS reads 7 to 17% above TT on the clock pins of run 17.
set data_slew_limit  [expr {320.0 * (1.0 - 0.05)}]
set clock_slew_limit 60.0
set hold_margin      5.0

set slew_buffer  BUFx6f_ASAP7_75t_SL
set clock_buffer BUFx4f_ASAP7_75t_SL
set hold_buffer  HB1xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# A read_spef without -corner annotates the first corner only, which leaves
# the fast corner on pin loads alone, so each corner reads the file.
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# {pin slack} for every hold endpoint below the margin at either corner
proc hold_endpoints {} {
  set found {}
  foreach corner $::env(CORNERS) {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $::hold_margin] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
        dict set found $pin $slack
      }
    }
  }
  return $found
}

# {net {pins}}: data loads whose worst slew over both corners is over the limit
proc slew_nets {} {
  set found {}
  foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] < 2} { continue }
    foreach pin $loads {
      if {[get_property $pin slew_max] > $::data_slew_limit} {
        dict lappend found [get_full_name $net] [get_full_name $pin]
      }
    }
  }
  return $found
}

proc clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::clock_slew_limit} { dict set found [get_full_name $pin] $slew }
  }
  return $found
}

proc report_state {label} {
  set slews [slew_nets]
  set count 0
  dict for {net pins} $slews { incr count [llength $pins] }
  utl::info FLW 980 [format "%s: %d data pins over %.0f ps on %d nets" $label $count \
      $::data_slew_limit [dict size $slews]]
  set clocks [clock_pins]
  utl::info FLW 981 [format "%s: %d clock pins over %.0f ps" $label [dict size $clocks] $::clock_slew_limit]
  dict for {pin slew} $clocks {
    utl::info FLW 981 [format "%s: clock pin %s %.1f ps" $label $pin $slew]
  }
  foreach corner $::env(CORNERS) {
    utl::info FLW 982 [format "%s: %s %s hold worst %.1f ps, setup worst %.1f ps" $label $::mode \
        $corner [sta::worst_slack -min -corner $corner] [sta::worst_slack -max -corner $corner]]
  }
  set holds [hold_endpoints]
  dict for {pin slack} $holds {
    utl::info FLW 983 [format "%s: %s hold %s %.1f ps" $label $::mode $pin $slack]
  }
  report_check_types -max_slew -violators
  return [list $slews $clocks $holds]
}

proc db_net {pin} {
  return [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
}

# Centre of a group of pins, in microns
proc pin_centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

extract $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).spef
lassign [report_state "before"] slews clocks holds

if {$mode eq "shift"} {
  set stream [open $::env(ECO_HOLD_PINS) w]
  dict for {pin slack} $holds { puts $stream $pin }
  close $stream
  exit
}

set stream [open $::env(ECO_HOLD_PINS)]
foreach pin [split [string trim [read $stream]] \n] {
  if {$pin ne "" && ![dict exists $holds $pin]} { dict set holds $pin shift }
}
close $stream

# Extraction drops the router's patches from the wires in this session, so
# a database with nothing to mend is passed on as the file it was.
if {![dict size $slews] && ![dict size $clocks] && ![dict size $holds]} {
  utl::info FLW 990 "nothing to mend; 5_2_route.odb passed on unchanged"
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every net whose routing no longer matches its pins
set dirty {}

global_route -start_incremental

# High-fanout data nets: the loads over the limit go behind one buffer at
# their centre.
set index 0
dict for {net pins} $slews {
  incr index
  insert_buffer -net $net -load_pins $pins -buffer_cell $slew_buffer -location [pin_centre $pins] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  utl::info FLW 984 "$net: [llength $pins] loads moved behind eco_slew_$index"
  lappend dirty [sta::sta_to_db_net [get_nets $net]] [db_net [lindex $pins 0]]
}

# Clock pins: one buffer next to the pin, which also sets it one stage
# later, as its neighbours behind the leaf buffers are.
set index 0
dict for {pin slew} $clocks {
  incr index
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  insert_buffer -net $net -load_pins [list $pin] -buffer_cell $clock_buffer \
      -location [pin_centre [list $pin]] -buffer_name eco_clock_$index -net_name eco_clock_net_$index
  utl::info FLW 985 "$pin: behind eco_clock_$index on $net"
  lappend dirty [sta::sta_to_db_net [get_nets $net]] [db_net $pin]
}

# Hold endpoints: one delay cell ahead of the pin
set index 0
dict for {pin slack} $holds {
  incr index
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  insert_buffer -net $net -load_pins [list $pin] -buffer_cell $hold_buffer \
      -location [pin_centre [list $pin]] -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  utl::info FLW 986 "$pin: behind eco_hold_$index on $net"
  lappend dirty [sta::sta_to_db_net [get_nets $net]] [db_net $pin]
}

# Legalize, then add the nets of every instance that the legalizer moved.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} { continue }
  utl::info FLW 987 "$name placed at [$inst getLocation]"
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend dirty $net }
  }
}
unset before

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -end_incremental

# The changed nets lose their detailed wires, so that detailed routing
# finds them unrouted and the old wires leave no stubs on moved pins.
set dirty [lsort -unique $dirty]
foreach net $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 988 "[llength $dirty] nets to route: [lmap net $dirty { $net getName }]"
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_grt.odb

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
# Every net is routed again from its guides. The router sweeps the whole
# die in every mode: with the untouched nets' paths marked FIXED
# (wire_type.tcl) it kept them, but on run 17's routed database it held
# 17.3 GB at 10% and 27.1 GB at 20% of its first iteration, against 8.0
# and 13.8 GB for a routing from no wires, and it was stopped before the
# machine's 48 GB ran out. So the stage destroys every wire and keeps the
# guides.
if {[llength $dirty]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 989 "$cleared more nets routed again from their guides"
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 \
      -drc_report_iter_step 5 {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log

# ----------------------------------------------------------------------------
# After
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches (run 17's
# trial lost them and broke 34,010 V1 enclosures and 12,000 corner
# spacings).
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
extract $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM)_after.spef
report_state "after"
