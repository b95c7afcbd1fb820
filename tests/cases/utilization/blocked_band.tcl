# ----------------------------------------------------------------------------
# blocked_band.tcl
# Placeable area cut that check_utilization.tcl must report
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

# a hard placement blockage left over a 20 um band at the east edge
odb::dbBlockage_create $block [expr {[$core xMax] - 20 * $micron}] [$core yMin] \
  [$core xMax] [$core yMax]

# and a copy over half of it, which must not be counted twice
odb::dbBlockage_create $block [expr {[$core xMax] - 10 * $micron}] [$core yMin] \
  [$core xMax] [$core yMax]
