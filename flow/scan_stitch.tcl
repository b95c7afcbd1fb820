# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitches the scan flops into sixteen chains by domain and place
# ----------------------------------------------------------------------------

# Each chain stays in one functional clock domain, so no lockup latch is
# needed. A synchronizer's first stage is always followed by its next stage,
# so that no chain ends on it and its output feeds only that flop.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains 16
set band   [expr {10 * $micron}]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# The domain is the clkgen clock buffer, or for the divider the clock
# multiplexer ahead of it, reached by walking up the clock net through
# buffers, inverters and clock gates.
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    if {[regexp {^u_clkgen\.(?:clk_)?(\w+)_muxed$} [$net getName] -> domain]} {
      return $domain
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {^u_clkgen\.u_(\w+)_buffer\.} [$inst getName] -> domain]} {
      return $domain
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      break
    }
  }
  return ""
}

# The flop whose D is fed from a first stage's QN, through buffers or
# inverters at most.
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set other [$load getInst]
      set master [[$other getMaster] getName]
      if {[string match SDF* $master] && [[$load getMTerm] getName] eq "D"} {
        return $other
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$other findITerm Y] getNet]
      }
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set followers {}
foreach inst $flops {
  if {[string match *stage_first* [$inst getName]]} {
    set next [next_stage $inst]
    if {$next eq ""} {
      utl::error FLW 930 "no next stage found for synchronizer [$inst getName]"
    }
    dict set followers $next $inst
  }
}

set units {}
foreach inst $flops {
  if {[dict exists $followers $inst]} continue
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    utl::error FLW 931 "[$inst getName] is clocked by none of the clkgen buffers"
  }
  set unit [list $inst]
  if {[string match *stage_first* [$inst getName]]} {
    lappend unit [next_stage $inst]
  }
  dict lappend units $domain $unit
}

# ----------------------------------------------------------------------------
# Chains for each domain
# ----------------------------------------------------------------------------

# One chain at least for each domain, the rest shared by flop count.
set domains [lsort [dict keys $units]]
set shares {}
foreach domain $domains {
  set count 0
  foreach unit [dict get $units $domain] { incr count [llength $unit] }
  dict set counts $domain $count
  dict set shares $domain 1
}
for {set left [expr {$chains - [llength $domains]}]} {$left > 0} {incr left -1} {
  set best ""
  foreach domain $domains {
    set load [expr {double([dict get $counts $domain]) / [dict get $shares $domain]}]
    if {$best eq "" || $load > $best_load} {
      set best $domain
      set best_load $load
    }
  }
  dict incr shares $best
}

# Serpentine order over 10 um bands, so each chain is a compact strip.
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lindex $entry 2
  }
}

set plan {}
foreach domain $domains {
  set ordered [serpentine [dict get $units $domain] $band]
  set count [dict get $counts $domain]
  set pieces [dict get $shares $domain]
  set chain {}
  set taken 0
  set piece 1
  foreach unit $ordered {
    lappend chain {*}$unit
    incr taken [llength $unit]
    if {$piece < $pieces && $taken >= round(double($count) * $piece / $pieces)} {
      lappend plan [list $domain $chain]
      set chain {}
      incr piece
    }
  }
  lappend plan [list $domain $chain]
}
if {[llength $plan] != $chains} {
  utl::error FLW 932 "planned [llength $plan] chains instead of $chains"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The divider's output nets are dont_touch, which odb also holds against a
# new connection; the scan input is added with the mark lifted.
proc attach {iterm net} {
  set frozen [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $frozen
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $plan {
  lassign $entry domain chain

  # The scan output must not share a net with a functional output port.
  set last [lindex $chain end]
  if {[llength [[output_net $last] getBTerms]]} {
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $chain $i]
      if {![string match *stage_first* [$candidate getName]] &&
          ![llength [[output_net $candidate] getBTerms]]} {
        set chain [lreplace $chain $i $i]
        lappend chain $candidate
        break
      }
    }
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    attach [$inst findITerm SI] $net
    set net [output_net $inst]
  }

  # Replace the tie that held the scan output low in the RTL.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  set frozen [$net isDoNotTouch]
  $net setDoNotTouch 0
  $scan_out connect $net
  $net setDoNotTouch $frozen
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }

  puts $report [format "%2d %-8s %5d %s %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  utl::info FLW 933 [format "chain %2d: %-8s %5d flops" $index $domain [llength $chain]]
  incr index
}
close $report
