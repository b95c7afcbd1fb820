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
# They are taken off here and put back on the core multiplexer's output
# after the tree, with nothing between.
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
# Clock root
# ----------------------------------------------------------------------------

# The tree builder centres each H-tree on its sinks' bounding box. The
# multiplexers, the divider flops and the divided clocks' buffers are
# gathered there, at the centre of the clk_core sinks, so that the trunk
# from the west pin ends at all three roots and the divider stage has no
# long wire.
set x_low 1e12
set y_low 1e12
set x_high 0
set y_high 0
foreach iterm [[$block findNet u_clkgen.clk_core_muxed] getITerms] {
  if {![$iterm isInputSignal]} { continue }
  lassign [[$iterm getInst] getLocation] x y
  set x_low  [expr {min($x_low, $x)}]
  set y_low  [expr {min($y_low, $y)}]
  set x_high [expr {max($x_high, $x)}]
  set y_high [expr {max($y_high, $y)}]
}
set root_x [expr {($x_low + $x_high) / 2}]
set root_y [expr {($y_low + $y_high) / 2}]
set ::clock_root [list $root_x $root_y]
utl::info FLW 936 [format "clock root at %.1f %.1f um" \
    [expr {$root_x / double([$block getDbUnitsPerMicron])}] [expr {$root_y / double([$block getDbUnitsPerMicron])}]]

# ----------------------------------------------------------------------------
# Clock multiplexers and divided clocks' buffers
# ----------------------------------------------------------------------------

# Synthesis maps each clock multiplexer to a one-strength AO21 or OAI21 and
# the resizer leaves clock nets alone, so the multiplexers take the
# strongest SLVT cell of their kind and the divided clocks' buffers a
# BUFx16f. The core and hclk
# buffers, which placement removed, come back after the tree, because the
# tree builder skips a net that a clock buffer already drives.
set db [ord::get_db]
set root_cells {}
foreach net_name {u_clkgen.clk_core_muxed u_clkgen.clk_half_muxed u_clkgen.clk_quarter_muxed u_clkgen.hclk_muxed} {
  set mux [[[$block findNet $net_name] getFirstOutput] getInst]
  set strong [regsub {x1_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] x2_ASAP7_75t_SL]
  if {[$db findMaster $strong] eq "NULL"} {
    set strong [regsub {_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] _ASAP7_75t_SL]
  }
  if {[$db findMaster $strong] eq "NULL"} { utl::error FLW 929 "no $strong for [$mux getName]" }
  $mux swapMaster [$db findMaster $strong]
  utl::info FLW 930 "[$mux getName] on $net_name now $strong"
  if {$net_name ne "u_clkgen.hclk_muxed"} { lappend root_cells $mux }
}
foreach inst_name {u_clkgen.u_half_buffer.u_cell u_clkgen.u_quarter_buffer.u_cell} {
  set buffer [$block findInst $inst_name]
  $buffer swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]
  lappend root_cells $buffer
}

# The divider flops, with the inverters and gates on their outputs and data
# inputs, join the multiplexers at the root.
foreach entry $::divider_clock_pins {
  set flop [$block findInst [lindex $entry 0]]
  lappend root_cells $flop
  foreach pin {D Q QN} {
    if {[$flop findITerm $pin] eq "NULL" || [[$flop findITerm $pin] getNet] eq "NULL"} { continue }
    set net [[$flop findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $flop && ![[$inst getMaster] isSequential] &&
          [regexp {^(INV|NOR|NAND|AND|OR|XOR|XNOR|AO|OA)} [[$inst getMaster] getName]] &&
          [llength [$inst getITerms]] < 12} {
        lappend root_cells $inst
      }
    }
  }
}
foreach cell [lsort -unique $root_cells] {
  $cell setLocation $root_x $root_y
  $cell setPlacementStatus PLACED
  utl::info FLW 933 "[$cell getName] ([[$cell getMaster] getName]) placed at the clock root"
}
detailed_placement
