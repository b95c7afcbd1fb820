# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replaces every flop with its ASAP7 scan twin
# ----------------------------------------------------------------------------

# ASAP7's scan_replace crashes, so the swap is done here in the database. The
# SDFH/SDFL cells have the same QN function as DFFHQN/DFFLQN with SE low.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
    continue
  }

  # The divider flops are rebuilt next, with a true output for the clocks.
  if {[regexp {^u_clkgen\.(half|quarter)\$} [$inst getName]]} { continue }

  # A flop clocked straight from a port sees no scan clock in shift mode,
  # so a scan twin could not shift; it stays as it is and off the chains.
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [llength [$clock getBTerms]]} {
    utl::warn FLW 904 "[$inst getName] is clocked from port\
      [[lindex [$clock getBTerms] 0] getName] and stays off the scan chains"
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan twin for $master"
  }

  # The scan cell has more pins than the flop, so swapMaster refuses it: the
  # flop is rebuilt under its own name with the same connections.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# A register of any other kind would escape the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] &&
      ![regexp {^(SDF|ICG|DFF[HL]QN)} [$master getName]]} {
    utl::error FLW 903 "[$inst getName] ([$master getName]) has no scan twin"
  }
}

utl::info FLW 900 "swapped $swapped flops to scan flops"
