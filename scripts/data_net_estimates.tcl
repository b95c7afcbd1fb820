# ----------------------------------------------------------------------------
# data_net_estimates.tcl
# Global-route estimate against extraction: slew and hold
# ----------------------------------------------------------------------------

# Run at one corner and in one mode. CHECK_DATABASE is the global-routed
# database; CHECK_SPEF is the sign-off extraction of the routed block, whose
# nets are the same, since detailed routing and fill add no logic.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)

set label $::env(CHECK_LABEL)
set spef  $::env(CHECK_SPEF)
if {![file readable $spef]} { utl::error FLW 992 "$label: SPEF $spef not found" }

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Nets and endpoints
# ----------------------------------------------------------------------------

# Data nets with many loads or a long span
set min_loads 24
set min_span  60.0
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads < 2} { continue }
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
  if {$loads >= $min_loads || $span >= $min_span} {
    dict set nets [$net getName] [list $loads $span]
  }
}

proc worst_load_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# {pin slack} of hold endpoints up to a slack
proc hold_endpoints {slack_max} {
  set found {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $slack_max] {
    dict set found [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Global-route estimate
# ----------------------------------------------------------------------------

if {![grt::have_routes]} { utl::error FLW 993 "$label: no global routes in $::env(CHECK_DATABASE)" }
estimate_parasitics -global_routing
set estimated {}
dict for {name shape} $nets { dict set estimated $name [worst_load_slew $name] }
set hold_estimated [hold_endpoints 40.0]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

read_spef $spef
set extracted {}
dict for {name shape} $nets { dict set extracted $name [worst_load_slew $name] }
set hold_extracted [hold_endpoints 80.0]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows {}
dict for {name shape} $nets {
  set before [dict get $estimated $name]
  set after  [dict get $extracted $name]
  if {$before <= 0.0} { continue }
  lappend rows [list $name {*}$shape $before $after [expr {$after / $before}]]
}
if {![llength $rows]} { utl::error FLW 994 "$label: no data net read" }

puts [format "%s: %d data nets with %d loads or more or a span of %.0f um or more" \
    $label [llength $rows] $min_loads $min_span]
puts [format "%-44s %6s %8s %10s %10s %7s" net loads span_um estimate_ps extract_ps ratio]
foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 19] {
  puts [format "%-44s %6d %8.1f %10.1f %10.1f %7.3f" {*}$row]
}

# The ratio that the margin must cover, on nets near the limit, by load count
foreach {low high} {2 15 16 31 32 63 64 100000} {
  set near {}
  foreach row $rows {
    lassign $row name loads span before after ratio
    if {$after > 200.0 && $loads >= $low && $loads <= $high} { lappend near $ratio }
  }
  set near [lsort -real $near]
  set count [llength $near]
  if {!$count} {
    puts [format "%s: slew ratio, %d to %d loads: no net over 200 ps extracted" $label $low $high]
    continue
  }
  puts [format "%s: slew ratio, %d to %d loads, %d nets over 200 ps extracted: median %.3f, 95th %.3f, worst %.3f" \
      $label $low $high $count [lindex $near [expr {$count / 2}]] [lindex $near [expr {int($count * 0.95)}]] \
      [lindex $near end]]
}

set losses {}
puts [format "%-64s %10s %10s %8s" endpoint estimate_ps extract_ps loss_ps]
dict for {pin before} $hold_estimated {
  if {[dict exists $hold_extracted $pin]} {
    set after [dict get $hold_extracted $pin]
    lappend losses [list $pin $before $after [expr {$before - $after}]]
  } else {
    lappend losses [list $pin $before 80.0 [expr {$before - 80.0}]]
  }
}
foreach row [lrange [lsort -real -decreasing -index 3 $losses] 0 19] {
  puts [format "%-64s %10.1f %10.1f %8.1f" {*}$row]
}
set values [lsort -real [lmap row $losses { lindex $row 3 }]]
if {[llength $values]} {
  set count [llength $values]
  puts [format "%s: hold loss on %d endpoints under 40 ps estimated: median %.1f, 95th %.1f, 99.9th %.1f, worst %.1f ps" \
      $label $count [lindex $values [expr {$count / 2}]] [lindex $values [expr {int($count * 0.95)}]] \
      [lindex $values [expr {int($count * 0.999)}]] [lindex $values end]]
  foreach bound {10 15 20 25} {
    set below 0
    set lost 0
    foreach row $losses {
      lassign $row pin before after loss
      if {$before < $bound} { incr below }
      if {$before >= $bound && $after < 0.0} { incr lost }
    }
    puts [format "%s: %d endpoints under %d ps estimated; %d at or over it fail extracted" $label $below $bound $lost]
  }
} else {
  puts "$label: no hold endpoint under 40 ps estimated"
}
