# ----------------------------------------------------------------------------
# hold_cells.tcl
# Hold buffers and cell area of flow databases
# ----------------------------------------------------------------------------

# One database a session (HOLD_DATABASE). The resizer names every hold buffer
# that it inserts hold<n>.

set database $::env(HOLD_DATABASE)
if {![file exists $database]} { error "database not found: $database" }
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set count 0
set hold_area 0.0
set cell_area 0.0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr count
    set hold_area [expr {$hold_area + $area}]
    dict incr masters [$master getName]
  }
}
puts [format "%-24s hold buffers %6d  hold area %8.1f um2  cell area %9.1f um2  %s" \
    [file tail $database] $count $hold_area $cell_area $masters]
