# ----------------------------------------------------------------------------
# check_vt_share.tcl
# Threshold-voltage shares of the standard cells
# ----------------------------------------------------------------------------

# Run by 'make check-vt-share' on the database in DATABASE. CHECK_EDIT names
# an optional Tcl file applied to the database first, for tests/cases/vt_share.

set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "pass  $message"
}

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  puts "FAIL  no readable database in DATABASE"
  puts "VT SHARE CHECK FAILED: 1"
  exit 1
}

read_db $::env(DATABASE)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set limit  35.0
puts "database  $::env(DATABASE)"

# ----------------------------------------------------------------------------
# Cells by flavour
# ----------------------------------------------------------------------------

# Well taps, fillers and decaps are left out: they are all of the primary
# flavour and would dilute the share.
foreach flavour {R L SL} {
  set count($flavour) 0
  set area($flavour)  0.0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
      [$master isFiller] || [$master isEndCap]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
foreach name [lsort -unique $unknown] {
  fail "cell $name has no ASAP7 flavour suffix"
}

set cells [expr {$count(R) + $count(L) + $count(SL)}]
set total [expr {$area(R) + $area(L) + $area(SL)}]
if {$cells == 0} {
  fail "no standard cells in the database"
  puts "VT SHARE CHECK FAILED: $failures"
  exit 1
}

puts [format "      %-6s %9s %8s %12s %8s" flavour cells share "area (um2)" share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
  puts [format "      %-6s %9d %7.1f%% %12.1f %7.1f%%" $label $count($flavour) \
    [expr {100.0 * $count($flavour) / $cells}] $area($flavour) [expr {100.0 * $area($flavour) / $total}]]
}
puts [format "      %-6s %9d %8s %12.1f" total $cells "" $total]

# ----------------------------------------------------------------------------
# SLVT limit
# ----------------------------------------------------------------------------

set by_count [expr {100.0 * $count(SL) / $cells}]
set by_area  [expr {100.0 * $area(SL) / $total}]
foreach {label share} [list "of cells" $by_count "of cell area" $by_area] {
  set text [format "SLVT %.1f%% %s, limit %.0f%%" $share $label $limit]
  if {$share <= $limit} { pass $text } else { fail $text }
}

if {$failures} {
  puts "VT SHARE CHECK FAILED: $failures"
  exit 1
}
puts "VT SHARE CHECK PASSED"
