# ----------------------------------------------------------------------------
# eco_functional_check.tcl
# Router's rule check of the spliced wires against their neighbours
# ----------------------------------------------------------------------------

# In the held session the detailed router does not check corner spacing
# (LEF58_CORNERSPACING on M2 and M3) between a new wire and a held special
# wire, and reports no violation where sign-off's deck then finds them. The
# spliced database has every net as a plain net again, so the router's own
# check sees both sides here. Each held net in a violation with a changed
# or freed net goes to FUNCTIONAL_STEM_conflicts.txt, and the next routing
# pass frees it. Violations among held nets alone are the release's and are
# only counted.

source $::env(SCRIPTS_DIR)/util.tcl
set stem $::env(FUNCTIONAL_STEM)

read_db $::env(RESULTS_DIR)/5_2_eco.odb
set block [ord::get_db_block]

# Changed and freed nets
set changed {}
foreach list [list ${stem}_nets.txt ${stem}_freed.txt ${stem}_near.txt] {
  if {![file exists $::env(RESULTS_DIR)/$list]} { continue }
  set stream [open $::env(RESULTS_DIR)/$list]
  foreach name [split [string trim [read $stream]] \n] {
    if {$name ne ""} { dict set changed $name 1 }
  }
  close $stream
}

# Window around their wires, 2 um wider on each side
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set window {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { utl::error FLW 858 "$name: no wire in 5_2_eco.odb" }
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$window eq {}} {
        set window $box
      } else {
        set window [list [expr {min([lindex $window 0], [lindex $box 0])}] [expr {min([lindex $window 1], [lindex $box 1])}] \
                        [expr {max([lindex $window 2], [lindex $box 2])}] [expr {max([lindex $window 3], [lindex $box 3])}]]
      }
    }
  }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
lassign $window x1 y1 x2 y2
set die [$block getDieArea]
set x1 [expr {max([$die xMin], $x1 - $margin)}]
set y1 [expr {max([$die yMin], $y1 - $margin)}]
set x2 [expr {min([$die xMax], $x2 + $margin)}]
set y2 [expr {min([$die yMax], $y2 + $margin)}]
set report $::env(REPORTS_DIR)/${stem}_check.rpt
file delete $report
drt::check_drc_cmd $report $x1 $y1 $x2 $y2 ""
if {![file exists $report]} { utl::error FLW 859 "the rule check wrote no report" }

# Violations at the changed nets
set ours 0
set others 0
set conflicts {}
set sources {}
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set names {}
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} { lappend names $name }
    }
    set touched [llength [lmap name $names { expr {[dict exists $changed $name] ? $name : [continue]} }]]
    if {$touched} {
      incr ours
      foreach name $names {
        if {![dict exists $changed $name]} { lappend conflicts $name }
      }
    } else {
      incr others
    }
  }
}
close $stream
set conflicts [lsort -unique $conflicts]
set stream [open $::env(RESULTS_DIR)/${stem}_conflicts.txt w]
if {[llength $conflicts]} { puts $stream [join $conflicts \n] }
close $stream
set dbu [expr {double([$block getDbUnitsPerMicron])}]
utl::info FLW 860 [format "rule check of (%.2f %.2f) to (%.2f %.2f) um: %d violations at changed nets, %d held nets among them: %s; %d among held nets only" \
    [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}] $ours [llength $conflicts] $conflicts $others]

# The clock tree is frozen, so a clock net is never freed.
set clocks [lmap name $conflicts { expr {[[$block findNet $name] getSigType] eq "CLOCK" ? $name : [continue]} }]
if {[llength $clocks]} { utl::error FLW 862 "clock nets in violation with changed nets, not freed: $clocks" }

# A violation with no held net in it can't be mended by freeing one.
if {$ours && ![llength $conflicts]} { utl::error FLW 861 "$ours violations at changed nets with no held net to free" }
