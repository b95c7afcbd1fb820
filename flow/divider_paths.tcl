# ----------------------------------------------------------------------------
# divider_paths.tcl
# Freezes the nets between the divider flops and the clock buffers
# ----------------------------------------------------------------------------

# These nets carry data for the resizer and the source of clk_half and
# clk_quarter for the timer. Rebuffering them during timing-driven placement
# aborts OpenROAD in Search::findRequireds, so they are marked dont_touch.
set block [ord::get_db_block]

# Marks the nets on every path from a register output up to the pin, and
# reports whether one was found.
proc mark_from_register {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 8} { return 0 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set inst [$driver getInst]
  set found [[$inst getMaster] isSequential]
  if {!$found} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [mark_from_register $input [expr {$depth + 1}]]} {
        set found 1
      }
    }
  }
  if {$found} {
    $net setDoNotTouch 1
    utl::info FLW 905 "dont_touch on [$net getName]"
  }
  return $found
}

foreach inst [$block getInsts] {
  if {[regexp {^u_clkgen\.u_(half|quarter)_buffer\.} [$inst getName]]} {
    if {![mark_from_register [$inst findITerm A] 0]} {
      utl::error FLW 906 "no divider flop found ahead of [$inst getName]"
    }
  }
}
