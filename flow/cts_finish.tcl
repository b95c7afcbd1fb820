# ----------------------------------------------------------------------------
# cts_finish.tcl
# SRAM clocks, domain balance and repair after the tree
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Leaf nets of each synchronous tree
# ----------------------------------------------------------------------------

# Walks down from a root net through buffers and inverters and returns the
# nets that drive a register clock pin.
proc tree_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        set is_leaf 1
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$is_leaf} { lappend leaves $net }
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Matched buffers and divider flops
# ----------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/4_0_tree.odb

# Placement removed the core and hclk buffers. Each comes back beside its
# multiplexer, so that every synchronous clock passes the same cell kinds,
# and the divider flops take the core clock from its output.
set tree_roots {}
set mux_outputs {}
foreach {clock_name net_name buffer_name} {
  clk_core u_clkgen.clk_core_muxed u_clkgen.u_core_buffer.u_cell
  hclk     u_clkgen.hclk_muxed     u_clkgen.u_hclk_buffer.u_cell
} {
  set net [$block findNet $net_name]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  insert_buffer -net [get_nets $net_name] -buffer_cell BUFx16f_ASAP7_75t_SL \
      -buffer_name $buffer_name -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match "${buffer_name}*" [[$iterm getInst] getName]]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} { utl::error FLW 932 "$buffer_name not found on $net_name" }
  dict set tree_roots $clock_name [[$buffer findITerm Y] getNet]
  dict set mux_outputs $clock_name [[$buffer findITerm A] getNet]
  utl::info FLW 931 "[$buffer getName] drives [[dict get $tree_roots $clock_name] getName] behind $net_name"
}

# The divider flops take the core multiplexer's output with nothing between.
foreach entry $::divider_clock_pins {
  lassign $entry inst_name pin_name net_name
  set mux_output [dict get $mux_outputs clk_core]
  [[$block findInst $inst_name] findITerm $pin_name] connect $mux_output
  utl::info FLW 928 "$inst_name $pin_name on [$mux_output getName], ahead of the core buffer"
}

# The clock port drives one strong buffer at the pin, which drives the
# trunk to the root. Driven from the port alone, the trunk cost 74 ps at SS.
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron + 1.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
insert_buffer -net [get_nets clk_core] -buffer_cell BUFx16f_ASAP7_75t_SL \
    -buffer_name clkbuf_clk_core_pin -net_name clk_core_trunk -location [list $pin_x $pin_y]
utl::info FLW 937 [format "clk_core pin buffer at %.1f %.1f um" $pin_x $pin_y]

# The tree builder moves the buffer that drives a divided tree to that
# tree's centre: after the tree of trial run 11 the clk_half buffer stood
# 104 um from its OAI21x1 multiplexer, which drove the wire with 216 ps of
# slew and took 88 ps at SS. Each goes back beside its multiplexer, so that
# the multiplexer drives one short wire and the BUFx16f the long one. This
# comes before the SRAM branches, which start at the root buffer.
foreach buffer_name {u_clkgen.u_half_buffer.u_cell u_clkgen.u_quarter_buffer.u_cell} {
  set buffer [$block findInst $buffer_name]
  set mux [[[$buffer findITerm A] getNet] getFirstOutput]
  lassign [[$mux getInst] getLocation] x y
  lassign [$buffer getLocation] old_x old_y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 [format "%s moved %.1f um back to %s" $buffer_name \
      [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($micron)}] [[$mux getInst] getName]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM takes its clock from a copy of the leaf buffer of its own domain
# that lies nearest, fed from that leaf's parent net and placed halfway to
# the SRAM's pin, so that it arrives with the flops around it. The burst
# buffers lie 120 to 150 um from any clk_half leaf, and such a copy left
# them 80 ps after their domain's mean (run 07), so an SRAM more than 50 um
# from every leaf gets a branch of its own from the domain's root net, one
# copy for each 50 um on the line from the root buffer to the pin.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  set inst  [$block findInst $inst_name]
  set pin   [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach net [tree_leaf_nets [$block findNet $root_name]] {
    if {$net in [dict values $tree_roots]} { continue }
    if {[string match clkbuf_sram_* [[[$net getFirstOutput] getInst] getName]]} { continue }
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 922 "no leaf of $root_name found for $inst_name" }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name   "clkbuf_sram_[regsub -all {[^A-Za-z0-9]} $inst_name _]"
  lassign [$leaf_buffer getLocation] start_x start_y
  set source $parent
  set stages 1
  if {$best_distance / double($micron) > 50.0} {
    set source [$block findNet $root_name]
    lassign [[[$source getFirstOutput] getInst] getLocation] start_x start_y
    set distance [expr {abs($start_x - $pin_x) + abs($start_y - $pin_y)}]
    set stages [expr {max(1, int(ceil($distance / double($micron) / 50.0)))}]
    utl::info FLW 957 "$inst_name clk on a branch of [$source getName], $stages stages"
  }
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_$stage]
    set net  [odb::dbNet_create $block "${name}_${stage}_net"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $net
    set fraction [expr {($stage - 0.5) / $stages}]
    $copy setLocation [expr {int($start_x + $fraction * ($pin_x - $start_x))}] \
        [expr {int($start_y + $fraction * ($pin_y - $start_y))}]
    $copy setPlacementStatus PLACED
    set source $net
  }
  $pin connect $source
  utl::info FLW 923 [format "%s clk through %d copies of %s (leaf %.1f um away)" \
      $inst_name $stages [$leaf_buffer getName] [expr {$best_distance / double($micron)}]]
}

# ----------------------------------------------------------------------------
# Tree buffers
# ----------------------------------------------------------------------------

# The tree builder's buffers stay where it put them. Runs 07 and 13 moved a
# branch buffer that stood far from its loads to their centre, which left
# its input wire, sized for the old place, driving the new length: in run 13
# clkbuf_4_8__f of clk_quarter moved 50.5 um and cost 85.5 ps after routing,
# its leaf another 74.5 ps.
#
# The H-tree's last level stands at the branch points of the domain's
# bounding box, not at its sinks, so where a domain's sinks gather on one
# side a branch buffer drives its leaf buffers over long wires (trial run
# 15: clkbuf_5_19_0 of clk_quarter drove seven loads 58 to 71 um away, 442
# um of wire, and its leaf stage cost 79 ps at SS). Such a buffer keeps its
# place and drives one wire to a new BUFx16f at its loads' centre, which
# drives the loads.
set far_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_([0-9]+_[0-9]+_|leaf_)} [$inst getName]]} { continue }
  lassign [$inst getLocation] x y
  set sum_x 0.0
  set sum_y 0.0
  set length 0.0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] load_x load_y
    set sum_x  [expr {$sum_x + $load_x}]
    set sum_y  [expr {$sum_y + $load_y}]
    set length [expr {$length + (abs($load_x - $x) + abs($load_y - $y)) / double($micron)}]
    incr count
  }
  if {$count < 3} { continue }
  set centre_x [expr {$sum_x / $count / $micron}]
  set centre_y [expr {$sum_y / $count / $micron}]
  set offset [expr {abs($centre_x - $x / double($micron)) + abs($centre_y - $y / double($micron))}]
  if {$length > 250.0 && $offset > 30.0} {
    lappend far_buffers [list $inst $centre_x $centre_y $offset $length $count]
  }
}
foreach entry $far_buffers {
  lassign $entry inst centre_x centre_y offset length count
  set net_name [[[$inst findITerm Y] getNet] getName]
  set name "clkbuf_near_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]"
  insert_buffer -net [get_nets $net_name] -buffer_cell BUFx16f_ASAP7_75t_SL -buffer_name $name \
      -location [list $centre_x $centre_y]
  utl::info FLW 958 [format "%s: %d loads over %.0f um, centre %.1f um away, buffered at %.1f %.1f" \
      [$inst getName] $count $length $offset $centre_x $centre_y]
}
utl::info FLW 959 "[llength $far_buffers] tree buffers buffered at their loads"

# The tree builder hangs a sink that joins no cluster on the branch net
# itself. Such a net drives up to 21 leaf buffers, and in run 17 its far
# register pins read 80.8 ps of slew at TT after routing, over the clock
# limit, one leaf stage ahead of their neighbours. Each such register gets
# a leaf buffer of its own beside its clock pin.
set lone {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set leaves 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      incr leaves
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {$leaves && [llength $registers]} { lappend lone $net $registers }
}
set index 0
foreach {net registers} $lone {
  foreach iterm $registers {
    incr index
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [$inst getLocation] x y
    insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $pin_name] \
        -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name clkbuf_lone_$index \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    utl::info FLW 968 "$pin_name: on branch net [$net getName], behind clkbuf_lone_$index"
  }
}
utl::info FLW 969 "$index register clock pins on branch nets given a leaf buffer"

# ----------------------------------------------------------------------------
# Multiplexers' far inputs
# ----------------------------------------------------------------------------

# The multiplexers' select and scan inputs come from the scan_mode and
# scan_clk gates near the north pins; under case analysis the resizer takes
# them for constants and never buffers them, and in run 07 the inverted
# scan_mode net reached the clk_core multiplexer at the root with 542 ps of
# slew at SS. Each input whose driver is more than 40 um away takes a chain
# of BUFx4f, one for each 50 um on the line to its pin. The functional
# clock inputs (the trunk, the hclk port and the divider flops) are left.
set chained 0
# The core and hclk multiplexers' output nets lie ahead of the buffers put
# back above, which took over the nets' names.
foreach mux_output [list [dict get $mux_outputs clk_core] [$block findNet u_clkgen.clk_half_muxed] \
                         [$block findNet u_clkgen.clk_quarter_muxed] [dict get $mux_outputs hclk]] {
  set mux [[$mux_output getFirstOutput] getInst]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set source [$iterm getNet]
    set driver [$source getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] isSequential] || [string match clkbuf_* [$driver_inst getName]]} { continue }
    lassign [$driver_inst getLocation] start_x start_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {(abs($start_x - $pin_x) + abs($start_y - $pin_y)) / double($micron)}]
    if {$distance <= 40.0} { continue }
    set stages [expr {int(ceil($distance / 50.0))}]
    set name "mux_input_[regsub -all {[^A-Za-z0-9]} [$mux getName] _]_[[$iterm getMTerm] getName]"
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set copy [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] ${name}_$stage]
      set net  [odb::dbNet_create $block "${name}_${stage}_net"]
      [$copy findITerm A] connect $source
      [$copy findITerm Y] connect $net
      set fraction [expr {($stage - 0.5) / $stages}]
      $copy setLocation [expr {int($start_x + $fraction * ($pin_x - $start_x))}] \
          [expr {int($start_y + $fraction * ($pin_y - $start_y))}]
      $copy setPlacementStatus PLACED
      set source $net
    }
    $iterm disconnect
    $iterm connect $source
    incr chained
    utl::info FLW 963 [format "%s/%s: %d buffers over %.1f um from %s" [$mux getName] \
        [[$iterm getMTerm] getName] $stages $distance [$driver_inst getName]]
  }
}
utl::info FLW 964 "$chained multiplexer inputs buffered"
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival once it exists.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# Scan enable stays free in the flow, so that the chains get hold repair in
# the functional clocks; sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Under case analysis the resizer took scan_en for a constant and left it
# driving every scan flop (22,612 pins) from its port buffer. Free of it,
# the net is buffered to the library's load limits. scan_mode stays held:
# every trial that freed it for a repair (runs 09, 10 and 11) made the
# functional balance chase; its nets into the clock multiplexers are
# buffered by the section above instead.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Domain balance
# ----------------------------------------------------------------------------

# Mean, earliest and latest rise arrival of a domain's sinks at one corner, in ps.
proc domain_arrivals {clock_name corner_name} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {[regexp {^u_clkgen\.(half|quarter)\$} [get_full_name [$pin instance]]]} { continue }
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner_name \\S+ $clock_name \\^ \\(clock prop" [$path tag]]} {
        set time [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $time > $latest} { set latest $time }
      }
    }
    $paths finish
    if {$latest ne ""} { lappend times $latest }
  }
  if {![llength $times]} { utl::error FLW 924 "no arrival found for $clock_name at $corner_name" }
  set sum 0.0
  foreach time $times { set sum [expr {$sum + $time}] }
  return [list [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] \
              [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc report_domains {label} {
  foreach clock_name {clk_core clk_half clk_quarter} {
    foreach corner_name {slow fast} {
      lassign [domain_arrivals $clock_name $corner_name] mean early late count
      utl::info FLW 925 [format "%s %-11s %-4s mean %6.1f  early %6.1f  late %6.1f ps  %d sinks" \
          $label $clock_name $corner_name $mean $early $late $count]
    }
  }
}

report_domains "tree"

# The three synchronous domains must share one arrival window, so the roots
# of the earlier domains are delayed by buffer chains until their mean
# arrivals at the slow corner lie within 10 ps of the latest. The clk_core
# chain feeds the tree alone, since the divider flops share its root net.
proc root_loads {clock_name root} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $root] -filter "direction == input"] {
    if {![regexp {^u_clkgen\.(half|quarter)\$} [get_full_name [$pin instance]]]} { lappend loads $pin }
  }
  return $loads
}

# clk_core is delayed at its root net, behind the core buffer. A divided
# clock is delayed ahead of its BUFx16f, between the multiplexer and the
# buffer, where each stage drives one short wire: behind the buffer a BUFx2
# drove the whole root net to the H-tree's top and the SRAM branches, and
# one stage cost clk_half 120 ps at SS (trial run 13), which the other
# domains then chased. That net is dont_touch for the resizer (divider
# paths), so the chain is built in the database directly.
proc delay_root {clock_name count} {
  if {$clock_name eq "clk_core"} {
    for {set index 0} {$index < $count} {incr index} {
      set root [dict get $::balance_roots $clock_name]
      set name clkbuf_balance_${clock_name}_[incr ::balance_count]
      insert_buffer -net [get_nets $root] -load_pins [root_loads $clock_name $root] \
          -buffer_cell $::balance_cell -buffer_name $name -net_name ${name}_net
    }
    return
  }
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_cell]
  set buffer [$block findInst [dict get $::divided_buffers $clock_name]]
  set iterm  [$buffer findITerm A]
  lassign [$buffer getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name   clkbuf_balance_${clock_name}_[incr ::balance_count]
    set delay  [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    set source [$iterm getNet]
    $source setDoNotTouch 0
    [$delay findITerm A] connect $source
    $iterm disconnect
    $source setDoNotTouch 1
    $iterm connect $net
    [$delay findITerm Y] connect $net
    $net setDoNotTouch 1
    $delay setLocation [expr {int($x)}] [expr {int($y)}]
    $delay setPlacementStatus PLACED
  }
}

proc slow_means {} {
  set means {}
  foreach clock_name {clk_core clk_half clk_quarter} {
    dict set means $clock_name [lindex [domain_arrivals $clock_name slow] 0]
  }
  return $means
}

set ::balance_roots [dict create clk_core [[dict get $tree_roots clk_core] getName] \
                         clk_half clk_half_tree clk_quarter clk_quarter_tree]
set ::divided_buffers [dict create clk_half u_clkgen.u_half_buffer.u_cell \
                           clk_quarter u_clkgen.u_quarter_buffer.u_cell]
set ::balance_count 0
set ::delay_cell BUFx2_ASAP7_75t_R

# Balance stages are SLVT, like the tree, so that they scale with it from SS
# to FF. Run 13's RVT BUFx2 stages left the window at FF uneven.
set ::balance_cell BUFx2_ASAP7_75t_SL

# one buffer each to learn a stage's delay, then the rest, then a correction
set start [slow_means]
set means $start
set added {clk_core 0 clk_half 0 clk_quarter 0}
for {set round 0} {$round < 6} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set changed 0
  dict for {clock_name mean} $means {
    if {$mean >= $latest - 10} { continue }
    if {[dict get $added $clock_name] == 0} {
      set count 1
    } else {
      set stage [expr {max(5.0, ($mean - [dict get $start $clock_name]) / [dict get $added $clock_name])}]
      set count [expr {max(1, int(round(($latest - $mean) / $stage)))}]
      utl::info FLW 934 [format "%s: %.1f ps a stage, %d more" $clock_name $stage $count]
    }
    delay_root $clock_name $count
    dict incr added $clock_name $count
    incr changed
  }
  if {!$changed} { break }
  estimate_parasitics -placement
  set means [slow_means]
}

# Most crossings run from clk_core into the divided domains (the burst
# buffers' write data, the configuration into the monitor), and with both
# corners loaded the flow reads the divided clocks later still at FF. With
# clk_core up to 10 ps ahead of them, trial run 12 took 9,184 hold buffers
# after the tree, 360 of them on the burst buffers' inputs; so clk_core is
# delayed until it is the latest domain at SS.
set latest_divided [expr {max([dict get $means clk_half], [dict get $means clk_quarter])}]
set core_mean [dict get $means clk_core]
if {$core_mean < $latest_divided} {
  set stage [expr {[dict get $added clk_core] ? max(5.0, ($core_mean - [dict get $start clk_core]) /
                                                         [dict get $added clk_core]) : 25.0}]
  set count [expr {int(ceil(($latest_divided - $core_mean) / $stage))}]
  utl::info FLW 965 [format "clk_core %.1f ps ahead of the divided clocks: %d more" \
      [expr {$latest_divided - $core_mean}] $count]
  delay_root clk_core $count
  dict incr added clk_core $count
  estimate_parasitics -placement
  set means [slow_means]
}
# The window runs from the earliest sink of the three domains to the latest.
# While the domain that holds the earliest sink can take one more stage and
# still end before the latest sink, it takes it.
for {set round 0} {$round < 4} {incr round} {
  set top 0
  set bottom 1e30
  foreach clock_name {clk_core clk_half clk_quarter} {
    lassign [domain_arrivals $clock_name slow] mean early late count
    dict set lates $clock_name $late
    set top [expr {max($top, $late)}]
    if {$early < $bottom} {
      set bottom $early
      set earliest $clock_name
    }
  }
  set stage [expr {[dict get $added $earliest] ? max(5.0, ([dict get $means $earliest] -
                  [dict get $start $earliest]) / [dict get $added $earliest]) : 20.0}]
  if {[dict get $lates $earliest] + $stage > $top} { break }
  utl::info FLW 967 [format "window %.1f ps, %s holds the earliest sink: 1 more" [expr {$top - $bottom}] $earliest]
  delay_root $earliest 1
  dict incr added $earliest 1
  estimate_parasitics -placement
  set means [slow_means]
}

dict for {clock_name mean} $means {
  utl::info FLW 966 [format "balance %-11s mean %6.1f ps at SS after %d buffers" $clock_name $mean \
      [dict get $added $clock_name]]
}

# ----------------------------------------------------------------------------
# Shift-mode balance
# ----------------------------------------------------------------------------

# In shift mode scan_clk enters every tree through its multiplexer, so the
# divided trees miss the divider stage and hclk's short tree is far ahead
# of the rest. Each multiplexer's scan input is delayed until the four
# domains' mean arrivals under scan_clk lie within 10 ps of the latest.
# These buffers carry no functional clock. They are SLVT BUFx4f cells: the
# BUFx2 RVT chains of run 07 scaled less from SS to FF than the SLVT trees,
# so that hclk came 64 ps early at FF; SLVT chains left the four domains
# within 9 ps at SS and 11 ps at FF (trial run 09).
set ::shift_delay_cell BUFx4f_ASAP7_75t_SL
set ::shift_sinks {}
foreach clock_name {clk_core clk_half clk_quarter hclk} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {![regexp {^u_clkgen\.(half|quarter)\$} [get_full_name [$pin instance]]]} { lappend pins $pin }
  }
  dict set ::shift_sinks $clock_name $pins
}
# A generated clock's source pin passes no other clock, so clk_half and
# clk_quarter are lifted until the constraints are read again.
delete_generated_clock [get_clocks {clk_half clk_quarter}]
create_clock -name shift_balance -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_mode]
set_propagated_clock [get_clocks shift_balance]

proc shift_means {{corner_name slow}} {
  sta::worst_slack_cmd max
  set means {}
  dict for {clock_name pins} $::shift_sinks {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set paths [$vertex path_iterator rise max]
      set latest ""
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner_name \\S+ shift_balance \\^ \\(clock prop" [$path tag]]} {
          set time [expr {[$path arrival] * 1e12}]
          if {$latest eq "" || $time > $latest} { set latest $time }
        }
      }
      $paths finish
      if {$latest ne ""} {
        set sum [expr {$sum + $latest}]
        incr count
      }
    }
    if {!$count} { utl::error FLW 938 "no scan_clk arrival at the $clock_name sinks" }
    dict set means $clock_name [expr {$sum / $count}]
  }
  return $means
}

# the multiplexer input that carries scan_clk
sta::worst_slack_cmd max
set scan_inputs {}
foreach {clock_name mux_output} [list clk_core    [dict get $mux_outputs clk_core] \
                                      clk_half    [$block findNet u_clkgen.clk_half_muxed] \
                                      clk_quarter [$block findNet u_clkgen.clk_quarter_muxed] \
                                      hclk        [dict get $mux_outputs hclk]] {
  set mux [[$mux_output getFirstOutput] getInst]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set pin [get_pins "[$mux getName]/[[$iterm getMTerm] getName]"]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set carries 0
    while {[$paths has_next]} {
      if {[string match "* shift_balance *" [[$paths next] tag]]} { set carries 1 }
    }
    $paths finish
    if {$carries} { dict set scan_inputs $clock_name $pin }
  }
  if {![dict exists $scan_inputs $clock_name]} { utl::error FLW 939 "no scan_clk input on [$mux getName]" }
}

set start [shift_means]
set means $start
set added {clk_core 0 clk_half 0 clk_quarter 0 hclk 0}
for {set round 0} {$round < 6} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set changed 0
  dict for {clock_name mean} $means {
    if {$mean >= $latest - 10} { continue }
    if {[dict get $added $clock_name] == 0} {
      set count 1
    } else {
      set stage [expr {max(5.0, ($mean - [dict get $start $clock_name]) / [dict get $added $clock_name])}]
      set count [expr {max(1, int(round(($latest - $mean) / $stage)))}]
    }
    for {set index 0} {$index < $count} {incr index} {
      set pin  [dict get $scan_inputs $clock_name]
      set name clkbuf_shift_${clock_name}_[incr ::balance_count]
      insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $::shift_delay_cell \
          -buffer_name $name -net_name ${name}_net
    }
    dict incr added $clock_name $count
    incr changed
  }
  if {!$changed} { break }
  estimate_parasitics -placement
  set means [shift_means]
}
set fast_means [shift_means fast]
dict for {clock_name mean} $means {
  utl::info FLW 956 [format "shift %-11s mean %6.1f ps at SS, %6.1f ps at FF after %d buffers" \
      $clock_name $mean [dict get $fast_means $clock_name] [dict get $added $clock_name]]
}

delete_clock [get_clocks shift_balance]
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Divider outputs into clk_core registers
# ----------------------------------------------------------------------------

# The divider flops are clocked a whole tree ahead of the clk_core flops
# that read them (core_phase, and their neighbours on a scan chain), so
# those inputs take delay chains sized from their own hold slack at the
# fast corner, where the stages are shortest.
set divider_loads {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max 0] {
  set start_pin [get_property $path startpoint]
  if {[regexp {^u_clkgen\.(half|quarter)\$} [get_full_name [$start_pin instance]]]} {
    lappend divider_loads [get_property $path endpoint]
  }
}
set divider_loads [lsort -unique $divider_loads]

proc hold_slack {pin} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The divider nets are dont_touch for the resizer, so the chain is built
# in the database directly.
proc delay_input {pin count} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::delay_cell]
  set iterm  [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set name   clkbuf_hold_[incr ::balance_count]
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    set source [$iterm getNet]
    set frozen [$source isDoNotTouch]
    $source setDoNotTouch 0
    [$buffer findITerm A] connect $source
    $iterm disconnect
    $source setDoNotTouch $frozen
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
}

if {[llength $divider_loads]} {
  set before {}
  foreach pin $divider_loads {
    dict set before $pin [hold_slack $pin]
    delay_input $pin 1
  }
  estimate_parasitics -placement
  foreach pin $divider_loads {
    set slack [hold_slack $pin]
    set stage [expr {max(3.0, $slack - [dict get $before $pin])}]
    set count [expr {max(0, int(ceil((20.0 - $slack) / $stage)))}]
    utl::info FLW 935 [format "%s: hold %.1f ps, %.1f ps a stage, %d more" [get_full_name $pin] $slack $stage $count]
    delay_input $pin $count
  }
  estimate_parasitics -placement
}

report_domains "balanced"

# ----------------------------------------------------------------------------
# Head nets on the tree's rule
# ----------------------------------------------------------------------------

# The tree builder gives its upper levels a non-default rule (double
# spacing). The nets made here ahead of the tree (the trunk from the pin,
# the multiplexer outputs and the balance stages) are as long as its upper
# levels and take the same rule.
set rules [$block getNonDefaultRules]
if {![llength $rules]} { utl::error FLW 971 "no non-default rule from the tree builder" }
set rule [lindex $rules 0]
set ruled 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getNonDefaultRule] ne "NULL"} { continue }
  if {[regexp {^(clkbuf_clk_core_pin|clkbuf_balance_|u_clkgen\.u_(core|half|quarter|hclk)_(buffer|mux))} \
           [[$driver getInst] getName]] ||
      [$net getName] in {u_clkgen.clk_core_muxed u_clkgen.clk_half_muxed u_clkgen.clk_quarter_muxed}} {
    $net setNonDefaultRule $rule
    incr ruled
  }
}
foreach net_name {u_clkgen.clk_core_muxed u_clkgen.clk_half_muxed u_clkgen.clk_quarter_muxed} {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} { $net setNonDefaultRule $rule; incr ruled }
}
utl::info FLW 972 "$ruled head nets on rule [$rule getName]"
source $::env(FLOW_SCRIPTS)/ndr_layers.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

# The platform's don't-use list (every xp cell) also covers the library's
# hold buffers, which left every hold fix of run 13 a stack of BUFx2 (8,917
# cells after the tree). Hold repair may take the RVT hold buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_domains "repaired"
report_worst_slack -max
report_worst_slack -min
report_tns
