# ----------------------------------------------------------------------------
# hold_crossings.tcl
# Hold buffers by launch and capture clock
# ----------------------------------------------------------------------------

# Run at one corner on a routed database with its sign-off SPEF. Each hold
# buffer (named hold<n> by the resizer) is counted under the clocks of the
# worst hold path through it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)

set label $::env(CHECK_LABEL)
set spef  $::env(CHECK_SPEF)
if {![file readable $spef]} { utl::error FLW 996 "$label: SPEF $spef not found" }

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# CHECK_SLICE k/n takes every n-th buffer from the k-th, so that n sessions
# can share the work.
lassign [split [expr {[info exists ::env(CHECK_SLICE)] ? $::env(CHECK_SLICE) : "0/1"}] /] slice slices
set counts {}
set buffers 0
set unclocked 0
set index -1
foreach inst [get_cells hold*] {
  incr index
  if {$index % $slices != $slice} { continue }
  incr buffers
  set pin [get_pins -of_objects $inst -filter "direction==input"]
  set path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
  if {$path eq ""} {
    incr unclocked
    continue
  }
  set launch  [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set key [format "%s -> %s" [expr {$launch eq "" ? "port" : [get_name $launch]}] \
      [expr {$capture eq "" ? "port" : [get_name $capture]}]]
  dict incr counts $key
}
if {!$buffers} { utl::error FLW 997 "$label: no hold buffer found" }

puts [format "%s: %d hold buffers, %d on no timed path" $label $buffers $unclocked]
foreach key [lsort [dict keys $counts]] {
  puts [format "%s: %-28s %6d" $label $key [dict get $counts $key]]
}
