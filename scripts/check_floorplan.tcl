# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Holds the placed block to its floorplan and scan targets
# ----------------------------------------------------------------------------

# Run by 'make check-floorplan' in the flow's environment. CHECK_EDIT names an
# optional Tcl file applied to the database first, for the cases under
# tests/cases/floorplan.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(PLACED_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set micron   [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures 0

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "pass  $message"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ----------------------------------------------------------------------------
# Utilization over the placeable area
# ----------------------------------------------------------------------------

# Cells of the synthesized netlist, each flop counted as its scan twin; the
# placeable area is the rows that the macros and halos leave, less the soft
# blockages over the pin channels.
set cell_area 0.0
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+_ASAP7_75t_\S+)\s} $line -> name]} continue
  regsub {^DFF([HL])QN(x[123]_)} $name {SDF\1\2} name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "netlist cell $name is not in the library"
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $netlist

set rows 0.0
set channels 0.0
set soft {}
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [corners [$blockage getBBox]] }
}
set row_boxes [lmap row [$block getRows] { corners [$row getBBox] }]
foreach box $row_boxes {
  lassign $box x1 y1 x2 y2
  set rows [expr {$rows + double($x2 - $x1) * ($y2 - $y1)}]
  foreach channel $soft { set channels [expr {$channels + [overlap $box $channel]}] }
}
set placeable [expr {($rows - $channels) / $micron / $micron}]
set utilization [expr {100.0 * $cell_area / $placeable}]
set line [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 placeable)" $utilization $cell_area $placeable]
if {abs($utilization - 54.0) <= 3.0} { pass $line } else { fail "$line, target 54 +- 3" }

set ratio [expr {double([$core dx]) / [$core dy]}]
set line [format "core %.2f x %.2f um, aspect %.2f" [um [$core dx]] [um [$core dy]] $ratio]
if {abs($ratio - 1.7) <= 0.05} { pass $line } else { fail "$line, target 1.7" }

# ----------------------------------------------------------------------------
# Macros: orientation, core edge, keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name is $orient; its pins need N or FN"
  }


  # no row may reach into the halo
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row $row_boxes {
    if {[overlap $row $keep_out] > 0} {
      fail "a row reaches into the halo of $name"
      break
    }
  }

  # a soft blockage along the whole pin edge
  set pin_x [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
  set covered 0
  foreach channel $soft {
    lassign $channel x1 y1 x2 y2
    if {$x1 <= $pin_x + $halo && $x2 >= $pin_x - $halo &&
        $y1 <= [$box yMin] && $y2 >= [$box yMax] && $x2 - $x1 > 2 * $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no blocked pin channel along its pin edge"
  }
}

# Flush with a core edge, or stacked onto a macro that is, as the stores
# are, with at most the stores' 1.08 um gap between them, which place_macro
# rounds up to the pin grid (1.104 um in run 07).
set stack_gap [expr {round(1.2 * [$block getDbUnitsPerMicron])}]
set anchored {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax] ||
      [$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
    lappend anchored $inst
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst $macros {
    if {$inst in $anchored} continue
    set box [$inst getBBox]
    foreach other $anchored {
      set them [$other getBBox]
      set beside [expr {([$box xMin] == [$them xMax] || [$box xMax] == [$them xMin]) &&
                        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]}]
      set above  [expr {(abs([$box yMin] - [$them yMax]) <= $stack_gap ||
                         abs([$box yMax] - [$them yMin]) <= $stack_gap) &&
                        [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]}]
      if {$beside || $above} {
        lappend anchored $inst
        set grown 1
        break
      }
    }
  }
}
foreach inst $macros {
  if {$inst ni $anchored} {
    fail "[$inst getName] is neither flush with a core edge nor stacked on a macro that is"
  }
}
pass "[llength $macros] macros checked for orientation, core edge and keep-outs"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set buffer_spans {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend buffer_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

set sides {
  west  {clk_core rst_core_n fe_*}
  east  {bp_* rpt_*}
  north {hclk h* scan_*}
}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  set wanted ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} { set wanted $side }
    }
  }
  if {$edge ne $wanted} {
    fail "$name is on the $edge edge, not the $wanted"
  }
  if {$wanted eq "north"} {
    if {[um $x] < 30.0 || [um $x] > 70.0} {
      fail [format "%s at x = %.2f um is outside 30 to 70 um" $name [um $x]]
    }
    foreach span $buffer_spans {
      lassign $span left right
      if {$x >= $left && $x <= $right} {
        fail "$name faces a burst buffer"
      }
    }
  }
  incr placed_pins
}
pass "$placed_pins pins checked for their sides"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from scan_in through the SI pins to a scan_out port,
# across the port and repair buffers that placement adds.
proc chain_step {net} {
  set next {}
  set ending {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach out [$net getBTerms] {
      if {[string match scan_out* [$out getName]]} { lappend ending [$out getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend next $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  list $next $ending
}

set on_chain {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set ending ""
  while {$net ne "NULL" && $length <= 100000} {
    lassign [chain_step $net] next ending
    if {[llength $ending] || [llength $next] != 1} break
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} break
    dict set on_chain [$inst getName] $index
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $ending] == 1 && [lindex $ending 0] eq "scan_out\[$index\]" && $length > 0} {
    incr chains
  } else {
    fail "chain $index from scan_in\[$index\] ends at '$ending' after $length flops"
  }
}
# The two divider flops drive the divided clocks and stay off the chains.
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^u_clkgen\.(half|quarter)\$} [$inst getName]]} { continue }
  if {[regexp {^(SDF|DFF|DLL|DHL)} $master] && ![dict exists $on_chain [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  fail "[llength $loose] flops are on no scan chain, [join [lrange $loose 0 4] {, }] ..."
}
if {$chains == 16} {
  pass "16 scan chains, [dict size $on_chain] flops"
} else {
  fail "$chains complete scan chains, target 16"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top [$tech findLayer M7]
foreach {setting wanted} {MIN_ROUTING_LAYER {M1 M2} MAX_ROUTING_LAYER M7} {
  if {$::env($setting) ni $wanted} {
    fail "$setting is $::env($setting), not [join $wanted { or }]"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        fail "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
pass "signals between $::env(MIN_ROUTING_LAYER) and $::env(MAX_ROUTING_LAYER)"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
