# ----------------------------------------------------------------------------
# handoff_supply.tcl
# Reads the netlist with supplies back in Yosys
# ----------------------------------------------------------------------------

yosys -import

set design  $::env(DESIGN_NAME)
set netlist $::env(HANDOFF_DIR)/${design}_pwr.v

# The cells stay undefined, so only the netlist's own structure is read.
read_verilog $netlist
hierarchy -top $design
select -assert-count 2 x:VDD x:VSS

# Every cell, fill and taps included, on both supplies
proc count {selection} {
  lindex [tee -q -s result.string select -count {*}$selection] 0
}

set cells [count {c:*}]
if {$cells == 0} {
  error "READBACK FAILED (supply netlist): no cells"
}
foreach supply {VDD VSS} {
  set tied [count [list w:$supply %x1:+\[$supply\] c:* %i]]
  if {$tied != $cells} {
    error "READBACK FAILED (supply netlist): [expr {$cells - $tied}] of $cells cells not on $supply"
  }
}

puts "supply    $cells cells, each on VDD and VSS"
puts "READBACK PASSED (supply netlist)"
