# ----------------------------------------------------------------------------
# cts_prepare.tcl
# Clock wire model and SRAM clock pins ahead of the tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 and above, which has about 19, so the insertion delay follows M5.
set_wire_rc -clock -layer M5

# The tree builder puts the SRAMs on a macro tree of their own and clocks
# them well ahead of the flops. Their clock pins are taken off the tree here
# and hung on the register tree's nearest leaf after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} { continue }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $clock_pin disconnect
  utl::info FLW 920 "[$inst getName] clk taken off [$net getName] for the tree"
}
if {[llength $::sram_clock_pins] != 7} {
  utl::error FLW 921 "expected 7 SRAM clock pins, found [llength $::sram_clock_pins]"
}

# The divider flops are no sinks of the clk_core tree: balanced with its
# leaves they would start the divided trees a whole insertion delay late.
# They are taken off here and clocked from the tree's root net afterwards.
set ::divider_clock_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^u_clkgen\.(half|quarter)\$} [$inst getName]]} { continue }
  set iterm [$inst findITerm CLK]
  lappend ::divider_clock_pins [list [$inst getName] CLK [[$iterm getNet] getName]]
  $iterm disconnect
  utl::info FLW 926 "[$inst getName] clock taken off for the tree"
}
if {[llength $::divider_clock_pins] != 2} {
  utl::error FLW 927 "expected 2 divider flops, found [llength $::divider_clock_pins]"
}

# ----------------------------------------------------------------------------
# Clock multiplexers and matched buffers
# ----------------------------------------------------------------------------

# Synthesis maps each clock multiplexer to a one-strength AO21 and the
# resizer leaves clock nets alone, so the multiplexers take the two-strength
# SLVT cell and the divided clocks' buffers a BUFx16f. The core and hclk
# buffers, which placement removed, come back after the tree, because the
# tree builder skips a net that a clock buffer already drives.
set db [ord::get_db]
foreach net_name {u_clkgen.clk_core_muxed u_clkgen.clk_half_muxed u_clkgen.clk_quarter_muxed u_clkgen.hclk_muxed} {
  set mux [[[$block findNet $net_name] getFirstOutput] getInst]
  set strong [regsub {x1_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] x2_ASAP7_75t_SL]
  if {[$db findMaster $strong] eq "NULL"} { utl::error FLW 929 "no $strong for [$mux getName]" }
  $mux swapMaster [$db findMaster $strong]
  utl::info FLW 930 "[$mux getName] on $net_name now $strong"
}
foreach inst_name {u_clkgen.u_half_buffer.u_cell u_clkgen.u_quarter_buffer.u_cell} {
  [$block findInst $inst_name] swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]
}

# The divider stage is gathered at the core multiplexer, so that its short
# nets carry sharp edges and only the BUFx16f outputs drive long wires. Its
# flops take the strongest SLVT scan flop.
set core_mux [[[$block findNet u_clkgen.clk_core_muxed] getFirstOutput] getInst]
lassign [$core_mux getLocation] mux_x mux_y
set divider_cells {}
foreach entry $::divider_clock_pins {
  set flop [$block findInst [lindex $entry 0]]
  $flop swapMaster [$db findMaster SDFHx4_ASAP7_75t_SL]
  lappend divider_cells $flop
}
foreach net_name {u_clkgen.clk_half_muxed u_clkgen.clk_quarter_muxed} {
  set mux [[[$block findNet $net_name] getFirstOutput] getInst]
  lappend divider_cells $mux
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^INV} [[[$driver getInst] getMaster] getName]]} {
      lappend divider_cells [$driver getInst]
    }
  }
}
lappend divider_cells [$block findInst u_clkgen.u_half_buffer.u_cell] [$block findInst u_clkgen.u_quarter_buffer.u_cell]
foreach cell $divider_cells {
  $cell setLocation $mux_x $mux_y
  $cell setPlacementStatus PLACED
  utl::info FLW 933 "[$cell getName] ([[$cell getMaster] getName]) moved to the core multiplexer"
}
detailed_placement
