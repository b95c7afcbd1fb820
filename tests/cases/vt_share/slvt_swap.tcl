# ----------------------------------------------------------------------------
# slvt_swap.tcl
# SLVT excess that check_vt_share.tcl must report
# ----------------------------------------------------------------------------

set db     [ord::get_db]
set block  [ord::get_db_block]
set turn   0
set swapped 0

# every second RVT cell that has an SLVT twin of the same footprint
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regsub {_R$} $name {_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL" || [incr turn] % 2} continue
  if {[$inst swapMaster $master]} { incr swapped }
}
puts "slvt_swap: $swapped cells swapped to SLVT"
