# ----------------------------------------------------------------------------
# check_utilization.tcl
# Utilization over the placeable area of one stage
# ----------------------------------------------------------------------------

# Run by 'make check-utilization' on the database in DATABASE. The starting
# figure, which holds the 54% target, takes its cells from SYNTH_NETLIST
# (1_2_yosys.v beside the database unless given). CHECK_EDIT names an
# optional Tcl file applied to the database first, for tests/cases/utilization.

set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "pass  $message"
}

proc note {message} {
  puts "      $message"
}

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  puts "FAIL  no readable database in DATABASE"
  puts "UTILIZATION CHECK FAILED: 1"
  exit 1
}
set netlist_file [file join [file dirname $::env(DATABASE)] 1_2_yosys.v]
if {[info exists ::env(SYNTH_NETLIST)] && $::env(SYNTH_NETLIST) ne ""} {
  set netlist_file $::env(SYNTH_NETLIST)
}
if {![file readable $netlist_file]} {
  puts "FAIL  no synthesized netlist at $netlist_file"
  puts "UTILIZATION CHECK FAILED: 1"
  exit 1
}

read_db $::env(DATABASE)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set target 54.0
set margin 3.0

proc area_um2 {master} {
  global micron
  expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}
}

# A flop without a scan twin is counted as the twin, as the outline is.
proc scan_master {master} {
  global db
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive flavour]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin ne "NULL"} { return $twin }
  }
  return $master
}

puts "database  $::env(DATABASE)"
puts "netlist   $netlist_file"

# ----------------------------------------------------------------------------
# Placeable area
# ----------------------------------------------------------------------------

# Rows are what the macros and their halos leave of the core. Blockages of
# either kind are taken off them as a union, so overlapping ones count once.
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
  }
  set xs [lsort -integer -unique $xs]
  set total 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left  [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} { lappend spans [list $y1 $y2] }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$top eq "" || $y1 > $top} {
        set covered [expr {$covered + $y2 - $y1}]
        set top $y2
      } elseif {$y2 > $top} {
        set covered [expr {$covered + $y2 - $top}]
        set top $y2
      }
    }
    set total [expr {$total + double($right - $left) * $covered}]
  }
  return $total
}

set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows    0.0
set blocked 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx1 [$box xMin]
  set ry1 [$box yMin]
  set rx2 [$box xMax]
  set ry2 [$box yMax]
  set rows [expr {$rows + double($rx2 - $rx1) * ($ry2 - $ry1)}]
  set clipped {}
  foreach other $blockages {
    lassign $other bx1 by1 bx2 by2
    set x1 [expr {max($rx1, $bx1)}]
    set y1 [expr {max($ry1, $by1)}]
    set x2 [expr {min($rx2, $bx2)}]
    set y2 [expr {min($ry2, $by2)}]
    if {$x2 > $x1 && $y2 > $y1} { lappend clipped [list $x1 $y1 $x2 $y2] }
  }
  if {[llength $clipped]} { set blocked [expr {$blocked + [union_area $clipped]}] }
}
set rows      [expr {$rows / $micron / $micron}]
set blocked   [expr {$blocked / $micron / $micron}]
set placeable [expr {$rows - $blocked}]

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set macro_area 0.0
set macros     0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 [$inst getMaster]]}]
    incr macros
  }
}

if {$placeable <= 0.0} {
  fail "no placeable area (rows [format %.1f $rows] um2)"
  puts "UTILIZATION CHECK FAILED: $failures"
  exit 1
}

proc line {label value {unit um2} {remark ""}} {
  string trimright [format "      %-52s %10.1f %-4s %s" $label $value $unit $remark]
}
puts [line "core" $core_area]
puts [line "macros ($macros)" $macro_area]
puts [line "halos and row ends" [expr {$core_area - $macro_area - $rows}]]
puts [line "rows" $rows]
puts [line "blocked rows (pin channels, [llength $blockages] blockages)" $blocked]
puts [line "placeable area" $placeable]

# ----------------------------------------------------------------------------
# Starting utilization, synthesized netlist
# ----------------------------------------------------------------------------

set start_area  0.0
set start_cells 0
set netlist [open $netlist_file]
while {[gets $netlist text] >= 0} {
  if {![regexp {^\s+(\S+_ASAP7_75t_\S+)\s} $text -> name]} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    fail "netlist cell $name is not in the library"
    continue
  }
  set start_area [expr {$start_area + [area_um2 [scan_master $master]]}]
  incr start_cells
}
close $netlist
if {$start_cells == 0} {
  fail "no cells read from $netlist_file"
}

set starting [expr {100.0 * $start_area / $placeable}]
puts [line "synthesized cells, scan flops included ($start_cells)" $start_area]
set text [format "starting utilization %.1f%% (synthesized netlist over the placeable area)" $starting]
if {abs($starting - $target) <= $margin} {
  pass "$text, target $target +- $margin"
} else {
  fail "$text, target $target +- $margin"
}

# ----------------------------------------------------------------------------
# Utilization of this database
# ----------------------------------------------------------------------------

# Every standard cell counts except well taps, fillers and decaps, which hold
# no logic and are not in the synthesized netlist.
set logic_area 0.0
set logic_cells 0
set tap_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_um2 $master]}]
  } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [$master isFiller] || [$master isEndCap]} {
    set fill_area [expr {$fill_area + [area_um2 $master]}]
  } elseif {[$master isCore]} {
    set logic_area [expr {$logic_area + [area_um2 [scan_master $master]]}]
    incr logic_cells
  } else {
    fail "[$inst getName] has master [$master getName] of class $type"
  }
}

puts [line "database cells, taps and fillers excluded ($logic_cells)" $logic_area]
puts [line "well taps" $tap_area]
puts [line "fillers and decaps" $fill_area]
note [format "growth over the synthesized netlist %.1f um2 (%+.1f%%)" \
  [expr {$logic_area - $start_area}] [expr {100.0 * ($logic_area - $start_area) / $start_area}]]
note [format "stage utilization %.1f%% (database cells over the placeable area), %.1f%% with well taps" \
  [expr {100.0 * $logic_area / $placeable}] [expr {100.0 * ($logic_area + $tap_area) / $placeable}]]
if {$logic_area + $tap_area > $placeable} {
  fail "cells and taps exceed the placeable area"
}

if {$failures} {
  puts "UTILIZATION CHECK FAILED: $failures"
  exit 1
}
puts "UTILIZATION CHECK PASSED"
