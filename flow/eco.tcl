# ----------------------------------------------------------------------------
# eco.tcl
# Post-route domain balance, slew and hold fixes
# ----------------------------------------------------------------------------

# Run by 'make eco' on the detailed-routed database, before fill, in rounds.
# Each round has three kinds of session (ECO_MODE):
#
#   extract  extracts ECO_DATABASE's wires into ECO_SPEF.
#   list     times ECO_DATABASE on ECO_SPEF in one mode (ECO_SDC) with one
#            corner loaded, as sign-off does, and writes what it would mend
#            to ECO_LIST: 'slew NET PIN PS', 'clock PIN PS', 'hold PIN PS',
#            and in functional mode each domain's arrivals and balance
#            stages, 'domain CLOCK CORNER MEAN EARLY LATE STAGE_PS STAGES'.
#   edit     reads the lists and the balance plan ('balance CLOCK STAGES',
#            from eco_balance.py) in ECO_LISTS, edits ECO_DATABASE, routes
#            it again and writes 5_2_eco.odb. It needs no timing.
#
# Timing sits in one-corner sessions because a session with the slow and
# the fast corner loaded gives a divided clock the other corner's delays:
# on run 18's final database such a session read func hold at SS as 19.1 ps
# on a clk_half SRAM path whose clock arrived with FF delays, where sign-off
# and a session with SS alone read 51.4 ps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(ECO_MODE)
read_db $::env(RESULTS_DIR)/$::env(ECO_DATABASE)
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/ndr_layers.tcl
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Limits (ps)
# ----------------------------------------------------------------------------

# A one-corner session reads sign-off's slews to the picosecond at SS and FF
# (FF reads about 5% above SS on the long data nets), so the margins cover
# only the rerouted wires. Clock pins are read against the TT limit at SS and
# FF, which is conservative: SS reads 7 to 17% above TT on the clock pins of
# run 17.
set data_slew_limit  [expr {320.0 * (1.0 - 0.05)}]
set clock_slew_limit 60.0
set hold_margin      5.0

set slew_buffer  BUFx6f_ASAP7_75t_SL
set clock_buffer BUFx4f_ASAP7_75t_SL
set hold_buffer  HB1xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

if {$mode eq "extract"} {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $::env(ECO_SPEF)
  exit
}

# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------

if {$mode eq "list"} {
  set label $::env(ECO_LABEL)

  # Latest rising arrival of a clock at a sink, and of anything at a pin, in ps
  proc clock_arrival {pin clock_name} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock_name \\^ \\(clock prop" [$path tag]]} {
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || $time > $found} { set found $time }
      }
    }
    $paths finish
    return $found
  }

  proc any_arrival {pin} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set time [expr {[[$paths next] arrival] * 1e12}]
      if {$found eq "" || $time > $found} { set found $time }
    }
    $paths finish
    return $found
  }

  # The constraints are read on the extracted wires, as sign-off reads them:
  # the port budgets take a register near the domain's mean arrival as their
  # reference (at_mean_arrival). Read with pin loads only, run 18's stage
  # took one 50 ps behind the mean at SS and read setup at -3.7 ps where
  # sign-off read +16.4 ps. The wires are read again after the constraints,
  # as sign-off does, so that every net's model holds them.
  log_cmd read_spef $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  log_cmd read_spef $::env(ECO_SPEF)
  foreach {key pin} [array get ::clock_arrival::chosen] {
    utl::info FLW 979 "$label: port budget reference $key: [get_full_name $pin]"
  }

  set stream [open $::env(ECO_LIST) w]
  set slews 0
  foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] < 2} { continue }
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew > $data_slew_limit} {
        puts $stream [format "slew %s %s %.1f" [get_full_name $net] [get_full_name $pin] $slew]
        incr slews
      }
    }
  }
  utl::info FLW 980 [format "%s: %d data pins over %.0f ps" $label $slews $data_slew_limit]

  set clocks 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_limit} {
      puts $stream [format "clock %s %.1f" [get_full_name $pin] $slew]
      utl::info FLW 981 [format "%s: clock pin %s %.1f ps" $label [get_full_name $pin] $slew]
      incr clocks
    }
  }
  utl::info FLW 981 [format "%s: %d clock pins over %.0f ps" $label $clocks $clock_slew_limit]

  utl::info FLW 982 [format "%s: hold worst %.1f ps, setup worst %.1f ps" $label \
      [sta::worst_slack -min] [sta::worst_slack -max]]
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    puts $stream [format "hold %s %.1f" $pin $slack]
    utl::info FLW 983 [format "%s: hold %s %.1f ps" $label $pin $slack]
  }

  # Domain arrivals for the balance plan (functional mode only)
  if {[file rootname [file tail $::env(ECO_SDC)]] eq "func"} {
    sta::worst_slack_cmd max
    foreach clock_name {clk_core clk_half clk_quarter} {
      set times {}
      foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        if {[regexp {^u_clkgen\.(half|quarter)\$} [get_full_name [$pin instance]]]} { continue }
        set time [clock_arrival $pin $clock_name]
        if {$time ne ""} { lappend times $time }
      }
      if {![llength $times]} { utl::error FLW 974 "$label: no arrival at the $clock_name sinks" }
      set sum 0.0
      foreach time $times { set sum [expr {$sum + $time}] }
      set stages 0
      set stage_sum 0.0
      foreach inst [$block getInsts] {
        if {![string match "clkbuf_balance_${clock_name}_*" [$inst getName]] &&
            ![string match "eco*_balance_${clock_name}_*" [$inst getName]]} { continue }
        set input  [any_arrival [get_pins [$inst getName]/A]]
        set output [any_arrival [get_pins [$inst getName]/Y]]
        if {$input eq "" || $output eq ""} { continue }
        set stage_sum [expr {$stage_sum + $output - $input}]
        incr stages
      }
      set stage [expr {$stages ? $stage_sum / $stages : 0.0}]
      puts $stream [format "domain %s %s %.1f %.1f %.1f %.1f %d" $clock_name $::env(CORNER) \
          [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
          $stage $stages]
    }
  }
  close $stream
  report_check_types -max_slew -violators
  exit
}

# ----------------------------------------------------------------------------
# Edit: the lists, merged
# ----------------------------------------------------------------------------

if {$mode ne "edit"} { utl::error FLW 978 "ECO_MODE $mode: not extract, list or edit" }
set round $::env(ECO_ROUND)

# slews: {net {pins}}, clocks: {pin slew}, holds: {pin slack}, each pin once
# with its worst figure over the lists
set slews  {}
set clocks {}
set holds  {}
set seen   {}
set balances {}
foreach file $::env(ECO_LISTS) {
  set stream [open $file]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} { continue }
    switch -- [lindex $line 0] {
      slew {
        lassign $line - net pin value
        if {![dict exists $seen $pin]} {
          dict set seen $pin 1
          dict lappend slews $net $pin
        }
      }
      clock {
        lassign $line - pin value
        if {![dict exists $clocks $pin] || $value > [dict get $clocks $pin]} { dict set clocks $pin $value }
      }
      hold {
        lassign $line - pin value
        if {![dict exists $holds $pin] || $value < [dict get $holds $pin]} { dict set holds $pin $value }
      }
      balance {
        lassign $line - clock_name count
        dict set balances $clock_name $count
      }
      domain {}
      default { utl::error FLW 977 "$file: unparsed line: $line" }
    }
  }
  close $stream
}
utl::info FLW 976 [format "round %d: %d slew nets, %d clock pins, %d hold endpoints, %d domains rebalanced" \
    $round [dict size $slews] [dict size $clocks] [dict size $holds] [dict size $balances]]
if {![dict size $slews] && ![dict size $clocks] && ![dict size $holds] && ![dict size $balances]} {
  utl::error FLW 975 "round $round: the lists hold nothing to mend"
}

# Cell and net names: eco_<kind>_<n> in the first round, eco_r<round>_<kind>_<n> after
proc eco_name {kind index} {
  if {$::round == 1} { return eco_${kind}_$index }
  return eco_r${::round}_${kind}_$index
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
# Edits
# ----------------------------------------------------------------------------

# Every net whose routing no longer matches its pins
set dirty {}

# Each placed cell's master before the edits: a cell that keeps its master
# stays where it is through the legalization below.
set masters_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}

global_route -start_incremental

# Domain balance
# The tree stage balances the domains on placement estimates, and routing
# moves them apart (run 19: clk_half's mean 39 ps earlier after routing, the
# others 22 ps). The plan from the extracted arrivals adds stages at the head
# of a chain or takes the first one out. Every functional stage is also on
# the domain's scan_clk path, so the scan input of its multiplexer takes one
# shift stage out for each stage added, and one in for each taken out.
set balance_cell       BUFx2_ASAP7_75t_SL
set shift_balance_cell BUFx4f_ASAP7_75t_SL

# The core buffer drives u_clkgen.clk_core_muxed, whose name it took over
# when the tree stage put it back behind its multiplexer.
set balance_heads {}
set balance_muxes {}
foreach clock_name {clk_core clk_half clk_quarter} {
  set head [$block findNet u_clkgen.${clock_name}_muxed]
  if {$head eq "NULL"} { utl::error FLW 973 "u_clkgen.${clock_name}_muxed not found" }
  set mux [$head getFirstOutput]
  if {$clock_name eq "clk_core"} { set mux [[[[$mux getInst] findITerm A] getNet] getFirstOutput] }
  dict set balance_heads $clock_name $head
  dict set balance_muxes $clock_name $mux
}

# The divided clocks' chain nets are dont_touch for the resizer, which
# also bars odb's connects, so each edit lifts it for its own step.
proc move_loads {from to} {
  set frozen [list [$from isDoNotTouch] [$to isDoNotTouch]]
  $from setDoNotTouch 0
  $to setDoNotTouch 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal]} { continue }
    $iterm disconnect
    $iterm connect $to
  }
  $from setDoNotTouch [lindex $frozen 0]
  $to setDoNotTouch [lindex $frozen 1]
}

# A new stage between a net's driver and its loads, placed at the driver
proc add_stage {net master_name name} {
  set block [ord::get_db_block]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} { $output setNonDefaultRule [$net getNonDefaultRule] }
  move_loads $net $output
  set frozen [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$stage findITerm A] connect $net
  $net setDoNotTouch $frozen
  [$stage findITerm Y] connect $output
  $output setDoNotTouch $frozen
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  return $output
}

# The stage that a net drives, if its name matches, taken out
proc remove_stage {net pattern} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match $pattern [[$iterm getInst] getName]]} { continue }
    set stage [$iterm getInst]
    set output [[$stage findITerm Y] getNet]
    move_loads $output $net
    set frozen [$net isDoNotTouch]
    $net setDoNotTouch 0
    $output setDoNotTouch 0
    foreach term [$stage getITerms] { $term disconnect }
    $net setDoNotTouch $frozen
    set name [$stage getName]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    return $name
  }
  return ""
}

# The multiplexer input whose fan-in cone holds the scan_clk port
proc scan_input {mux} {
  set found ""
  foreach iterm [[$mux getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set queue [list [$iterm getNet]]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 200} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen $net]} { continue }
      dict set seen $net 1
      if {"scan_clk" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
        if {$found ne ""} { utl::error FLW 971 "[[$mux getInst] getName]: scan_clk reaches two inputs" }
        set found $iterm
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} { continue }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
      }
    }
  }
  return $found
}

set index 0
dict for {clock_name count} $balances {
  set head [dict get $balance_heads $clock_name]
  set mux  [dict get $balance_muxes $clock_name]
  set scan [scan_input $mux]
  if {$scan eq ""} { utl::error FLW 973 "$clock_name: no scan_clk input on [[$mux getInst] getName]" }
  lappend dirty $head
  for {set stage 0} {$stage < abs($count)} {incr stage} {
    incr index
    if {$count > 0} {
      set name [eco_name balance_$clock_name $index]
      lappend dirty [add_stage $head $balance_cell $name]
      utl::info FLW 990 "$clock_name: $name added behind [[[$head getFirstOutput] getInst] getName]"
      set removed ""
      set driver [[$scan getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match "*_shift_${clock_name}_*" [[$driver getInst] getName]]} {
        set source [[[$driver getInst] findITerm A] getNet]
        set removed [remove_stage $source "*_shift_${clock_name}_*"]
        lappend dirty $source
      }
      if {$removed eq ""} {
        utl::warn FLW 991 "$clock_name: no shift stage to take out, scan_clk arrives one stage later"
      } else {
        utl::info FLW 990 "$clock_name: shift stage $removed taken out"
      }
    } else {
      set removed [remove_stage $head "*_balance_${clock_name}_*"]
      if {$removed eq ""} { utl::error FLW 972 "$clock_name: no balance stage to take out" }
      utl::info FLW 990 "$clock_name: balance stage $removed taken out"
      set net [$scan getNet]
      set name [eco_name shift_$clock_name $index]
      set shift [odb::dbInst_create $block [[ord::get_db] findMaster $shift_balance_cell] $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType [$net getSigType]
      $scan disconnect
      $scan connect $output
      [$shift findITerm A] connect $net
      [$shift findITerm Y] connect $output
      lassign [$scan getAvgXY] found x y
      $shift setLocation $x $y
      $shift setPlacementStatus PLACED
      lappend dirty $net $output
      utl::info FLW 990 "$clock_name: shift stage $name added at [[$scan getInst] getName]"
    }
  }
}

# Centre of a net's driver, an instance's output or an input port, in microns
proc driver_point {net} {
  set db_net [sta::sta_to_db_net [get_nets $net]]
  set driver [$db_net getFirstOutput]
  set box ""
  if {$driver ne "NULL"} {
    set box [$driver getBBox]
  } else {
    foreach bterm [$db_net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set box [$bterm getBBox] }
    }
  }
  if {$box eq ""} { utl::error FLW 902 "$net: no driver to place a slew buffer from" }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Data nets over the slew limit: the listed loads go behind one buffer
# halfway between the driver and their centre, so that the buffer splits the
# wire as well as the load. In run 24 the scan_mode port drove two clock
# multiplexers in mid-die over a long wire (318 ps at SS); a buffer at the
# two loads took over their slew at its own input (332.7 ps).
set index 0
dict for {net pins} $slews {
  incr index
  lassign [driver_point $net] driver_x driver_y
  lassign [pin_centre $pins] load_x load_y
  set location [list [expr {($driver_x + $load_x) / 2.0}] [expr {($driver_y + $load_y) / 2.0}]]
  insert_buffer -net $net -load_pins $pins -buffer_cell $slew_buffer -location $location \
      -buffer_name [eco_name slew $index] -net_name [eco_name slew_net $index]
  utl::info FLW 984 "$net: [llength $pins] loads moved behind [eco_name slew $index]"
  lappend dirty [sta::sta_to_db_net [get_nets $net]] [db_net [lindex $pins 0]]
}

# Clock pins: a buffer smaller than a BUFx16f that drives the pin is
# swapped for a BUFx16f, which also brings the pin earlier. In run 22 a
# BUFx8 SRAM copy drove FFT store 0 over a detour with 130.5 ps of slew at
# SS, and a BUFx4f at the pin mended the slew but left the pin at 470.8 ps,
# 66 ps behind clk_core's next latest sink. Any other pin gets one buffer
# next to it, which also sets it one stage later, as its neighbours behind
# the leaf buffers are.
set clock_driver_cell BUFx16f_ASAP7_75t_SL
set upsized {}
set index 0
dict for {pin slew} $clocks {
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  set driver [[sta::sta_to_db_net [get_nets $net]] getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_SL$} $master_name - drive] && $drive < 16} {
      if {![dict exists $upsized [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_driver_cell]
        dict set upsized [$inst getName] 1
        foreach term [$inst getITerms] {
          if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} { lappend dirty [$term getNet] }
        }
      }
      utl::info FLW 985 "$pin: driver [$inst getName] $master_name swapped for $clock_driver_cell"
      continue
    }
  }
  incr index
  insert_buffer -net $net -load_pins [list $pin] -buffer_cell $clock_buffer \
      -location [pin_centre [list $pin]] \
      -buffer_name [eco_name clock $index] -net_name [eco_name clock_net $index]
  utl::info FLW 985 "$pin: behind [eco_name clock $index] on $net"
  lappend dirty [sta::sta_to_db_net [get_nets $net]] [db_net $pin]
}

# Hold endpoints: one delay cell ahead of the pin
set index 0
foreach pin [dict keys $holds] {
  incr index
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  insert_buffer -net $net -load_pins [list $pin] -buffer_cell $hold_buffer \
      -location [pin_centre [list $pin]] \
      -buffer_name [eco_name hold $index] -net_name [eco_name hold_net $index]
  utl::info FLW 986 "$pin: behind [eco_name hold $index] on $net"
  lappend dirty [sta::sta_to_db_net [get_nets $net]] [db_net $pin]
}

# Legalize, then add the nets of every instance that the legalizer moved.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Only new and resized cells move: every other placed cell is LOCKED
# around the legalization and PLACED again after it. In trial run 23 the
# balance edit's legalization moved a clock multiplexer and 20 cells around
# it, a scan_mode net's loads went over their slew limit, and the stage
# needed a third edit.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} { continue }
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
utl::info FLW 995 "[llength $locked] unchanged cells locked for the legalization"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
unset locked masters_before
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

# The next round's extraction and lists time the result.
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
