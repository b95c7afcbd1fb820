# ----------------------------------------------------------------------------
# supply_check.tcl
# Stops the flow on an unconnected supply pin or grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::warn FLW 920 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr open_pins
    }
  }
}
if {$open_pins} {
  utl::error FLW 921 "$open_pins supply pins are unconnected"
}

# Each net must be one grid that reaches its M7 pins. Cell rails are judged
# after placement, since the floorplan's tie cells still sit off the rows.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
