# ----------------------------------------------------------------------------
# clock_tree_dump.tcl
# Clock buffer wiring and macros as text for the picture
# ----------------------------------------------------------------------------

# openroad -exit scripts/clock_tree_dump.tcl with DATABASE and DUMP set.
# Each line is a kind and coordinates in um: die, macro, root, or a segment
# from a clock cell to a clock cell it drives, by domain.

read_db $::env(DATABASE)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out    [open $::env(DUMP) w]

proc um {value} { return [format %.2f [expr {$value / $::micron}]] }

set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}

# domain of a clock net by the root it grew from
proc domain {name} {
  foreach {pattern domain} {*clk_core_muxed* clk_core *core* clk_core *clk_half* clk_half *half* clk_half
                             *clk_quarter* clk_quarter *quarter* clk_quarter *hclk* hclk *sram* sram} {
    if {[string match $pattern $name]} { return $domain }
  }
  return other
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] &&
      ![regexp {^(u_clkgen\.(clk_\w+|hclk)_muxed|clk_\w+_tree|clkbuf_.*)$} [$net getName]]} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set start [list [um [$box xMin]] [um [$box yMin]]]
    }
    if {![info exists start]} { continue }
  } else {
    set start [centre [$driver getInst]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential] && ![[$load getMaster] isBlock] &&
        ![string match u_clkgen.* [$load getName]]} { continue }
    puts $out "segment [domain [$net getName]] [join $start] [join [centre $load]]"
  }
  unset -nocomplain start
}

# multiplexers, divider flops, clock buffers and the pin buffer at the roots
set roots {}
foreach net_name {u_clkgen.clk_half_muxed u_clkgen.clk_quarter_muxed} {
  lappend roots [[[$block findNet $net_name] getFirstOutput] getInst]
}
foreach inst [$block getInsts] {
  if {[regexp {^(u_clkgen\.u_\w+_buffer\.|u_clkgen\.(half|quarter)\$|clkbuf_clk_core_pin)} [$inst getName]]} {
    lappend roots $inst
  }
}
foreach inst $roots {
  puts $out "root [join [centre $inst]] [$inst getName]"
}
close $out
