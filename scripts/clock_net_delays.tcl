# ----------------------------------------------------------------------------
# clock_net_delays.tcl
# Estimated against routed delay of every clock net
# ----------------------------------------------------------------------------

# Run at one corner, on a routed database. CHECK_SPEF names a SPEF of that
# database to read; left empty, the routed wires are extracted here.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)

set label $::env(CHECK_LABEL)
set spef  [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  utl::error FLW 973 "$label: SPEF $spef not found"
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Pins between a divider flop and its generated clock's source are not in
# the timer's clock network, so they are found by walking back from each
# source to the first clock pin.
set ::source_path {}
proc walk_back {pin clock_name depth} {
  if {$depth > 20 || [dict exists $::source_path $pin]} { return }
  dict set ::source_path $pin $clock_name
  if {$depth && [sta::is_clock $pin]} { return }
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    walk_back [[$edges next] from_pin] $clock_name [expr {$depth + 1}]
  }
  $edges finish
}

set roots {}
set generated_sources {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend roots $source $clock_name
    } else {
      dict set generated_sources $source $clock_name
      walk_back $source $clock_name 0
    }
  }
}
if {![llength $roots]} { utl::error FLW 974 "$label: no clock port in the constraints" }

proc on_tree {pin} {
  return [expr {[sta::is_clock $pin] || [dict exists $::source_path $pin]}]
}

# Drivers reached from the clock ports, each with its clock, its level
# below the port and the driver of its clock input
set drivers {}
set queue {}
set dummy_loads 0
foreach {pin clock_name} $roots {
  dict set drivers $pin [list $clock_name 0 ""]
  lappend queue $pin
}
while {[llength $queue]} {
  set driver [lindex $queue 0]
  set queue  [lrange $queue 1 end]
  lassign [dict get $drivers $driver] clock_name level
  set wires [[lindex [$driver vertices] 0] out_edge_iterator]
  while {[$wires has_next]} {
    set load [[$wires next] to_pin]
    if {![on_tree $load]} { continue }
    set arcs [[lindex [$load vertices] 0] out_edge_iterator]
    while {[$arcs has_next]} {
      set output [[$arcs next] to_pin]
      if {![$output is_driver] || ![on_tree $output] || [dict exists $drivers $output]} { continue }
      # the tree builder's dummy loads leave their output open
      if {[$output net] eq "NULL"} {
        incr dummy_loads
        continue
      }
      set output_clock $clock_name
      if {[dict exists $::source_path $output]} { set output_clock [dict get $::source_path $output] }
      if {[dict exists $generated_sources $output]} { set output_clock [dict get $generated_sources $output] }
      dict set drivers $output [list $output_clock [expr {$level + 1}] $load]
      lappend queue $output
    }
    $arcs finish
  }
  $wires finish
}

# only nets driven by a cell
foreach {pin clock_name} $roots { dict unset drivers $pin }
if {![dict size $drivers]} { utl::error FLW 975 "$label: no cell drives a clock net" }
utl::info FLW 976 "$label: [dict size $drivers] clock nets driven by a cell, $dummy_loads dummy loads without a net"

# ----------------------------------------------------------------------------
# Stage delays
# ----------------------------------------------------------------------------

# Latest of an edge's arcs over every analysis point, in ps
proc edge_delay {edge} {
  set worst ""
  foreach arc [$edge timing_arcs] {
    foreach delay [$edge arc_delays $arc] {
      if {$worst eq "" || $delay > $worst} { set worst $delay }
    }
  }
  return [expr {$worst eq "" ? "" : $worst * 1e12}]
}

# {cell wire fanout}: the driver's worst arc from its clock input and the
# worst wire delay to any load pin of the net
proc stage_delay {driver input} {
  set vertex [lindex [$driver vertices] 0]
  set cell ""
  set arcs [$vertex in_edge_iterator]
  while {[$arcs has_next]} {
    set edge [$arcs next]
    if {[$edge from_pin] eq $input} { set cell [edge_delay $edge] }
  }
  $arcs finish
  set wire ""
  set fanout 0
  set wires [$vertex out_edge_iterator]
  while {[$wires has_next]} {
    set delay [edge_delay [$wires next]]
    incr fanout
    if {$delay ne "" && ($wire eq "" || $delay > $wire)} { set wire $delay }
  }
  $wires finish
  return [list $cell $wire $fanout]
}

proc record_delays {model} {
  sta::find_delays
  dict for {driver entry} $::drivers {
    lassign $entry clock_name level input
    lassign [stage_delay $driver $input] cell wire fanout
    if {$cell eq "" || $wire eq "" || !$fanout} {
      utl::error FLW 977 "$::label: no $model delay for [get_full_name [$driver net]] from [get_full_name $input]"
    }
    dict set ::delays $driver $model [expr {$cell + $wire}]
    dict set ::delays $driver fanout $fanout
  }
}

set delays {}

# routed wires
if {$spef eq ""} {
  set unrouted 0
  dict for {driver entry} $drivers {
    if {[[sta::sta_to_db_net [$driver net]] getWire] eq "NULL"} { incr unrouted }
  }
  if {$unrouted} { utl::error FLW 978 "$label: $unrouted clock nets are not routed" }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(LOG_DIR) clock_nets_[regsub -all {\W} $label _].spef]
  write_spef $spef
}
read_spef $spef

# A clock net that the SPEF leaves out would be timed on pin loads alone.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] { dict set unannotated [string trim $line] 1 }
set missing 0
dict for {driver entry} $drivers {
  if {[dict exists $unannotated [get_full_name $driver]]} {
    utl::warn FLW 981 "$label: [get_full_name [$driver net]] has no routed parasitics"
    incr missing
  }
}
if {$missing} { utl::error FLW 982 "$label: $missing clock nets without routed parasitics" }
record_delays extracted
utl::info FLW 983 "$label: routed parasitics from $spef"

# The estimate comes second because it replaces every net's parasitics,
# while a SPEF read after it would leave a net it lacks on the estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
record_delays estimated

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows {}
dict for {driver entry} $drivers {
  lassign $entry clock_name level input
  set estimated [dict get $delays $driver estimated]
  set extracted [dict get $delays $driver extracted]
  lappend rows [list [get_full_name [$driver net]] [get_name [[$driver instance] cell]] $clock_name $level \
                    [dict get $delays $driver fanout] $estimated $extracted [expr {$extracted - $estimated}]]
}
set rows [lsort -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 7]) < abs([lindex $b 7]) ? -1 : abs([lindex $a 7]) > abs([lindex $b 7])}
}}} $rows]

set report_file [file join $::env(LOG_DIR) clock_nets_[regsub -all {\W} $label _].rpt]
set stream [open $report_file w]
puts $stream "Clock net delays, $label, [file tail $::env(CHECK_DATABASE)]"
puts $stream "Stage delay = the driver's worst cell arc from its clock input plus the worst wire delay"
puts $stream "to any load pin of the net, late values of the delay calculator without OCV derates (ps)."
puts $stream "Estimated on placement wires (platform RC, clock wires on M5), extracted from $spef."
puts $stream "Level counts cells from the clock port. Sorted by the absolute difference."
puts $stream ""
puts $stream [format "%-56s %-24s %-11s %5s %6s %9s %9s %9s" net driver clock level fanout estimated extracted difference]
foreach row $rows {
  puts $stream [format "%-56s %-24s %-11s %5d %6d %9.1f %9.1f %+9.1f" {*}$row]
}

# totals by clock and level
set totals {}
foreach row $rows {
  lassign $row net cell clock_name level fanout estimated extracted difference
  set key [list $clock_name $level]
  if {![dict exists $totals $key]} { dict set totals $key {0 0.0 0.0 0.0} }
  lassign [dict get $totals $key] count estimated_sum extracted_sum worst
  dict set totals $key [list [incr count] [expr {$estimated_sum + $estimated}] [expr {$extracted_sum + $extracted}] \
                            [expr {abs($difference) > abs($worst) ? $difference : $worst}]]
}
puts $stream ""
puts $stream [format "%-11s %5s %5s %13s %13s %13s %10s" clock level nets "estimated sum" "extracted sum" "difference" "worst net"]
foreach key [lsort -index 0 [lsort -index 1 -integer [dict keys $totals]]] {
  lassign [dict get $totals $key] count estimated_sum extracted_sum worst
  puts $stream [format "%-11s %5d %5d %13.1f %13.1f %+13.1f %+10.1f" {*}$key $count $estimated_sum $extracted_sum \
                    [expr {$extracted_sum - $estimated_sum}] $worst]
}
close $stream

foreach row [lrange $rows 0 9] {
  lassign $row net cell clock_name level fanout estimated extracted difference
  utl::info FLW 984 [format "%s %-11s level %2d %-48s %-22s fanout %4d  estimated %6.1f  extracted %6.1f  %+6.1f ps" \
      $label $clock_name $level $net $cell $fanout $estimated $extracted $difference]
}
utl::info FLW 985 "$label: [llength $rows] clock nets reported in $report_file"
exit 0
