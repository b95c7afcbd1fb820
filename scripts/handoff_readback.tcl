# ----------------------------------------------------------------------------
# handoff_readback.tcl
# Reads the hand-off views back in a fresh session
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

set design   $::env(DESIGN_NAME)
set views    $::env(HANDOFF_DIR)
set check    $::env(HANDOFF_CHECK)
set failures 0

proc fail {message} {
  utl::warn FLW 980 "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "READBACK FAILED ($::check): $::failures"
    exit 1
  }
  puts "READBACK PASSED ($::check)"
  exit 0
}

# ----------------------------------------------------------------------------
# Abstract and timing models
# ----------------------------------------------------------------------------

if {$check eq "abstract"} {
  read_lef $::env(TECH_LEF)
  read_lef $views/$design.lef

  set corners {ss tt ff}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $views/${design}_$corner.lib
  }

  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "LEF: no macro $design"
    finish
  }
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [expr {[$master getWidth] / double($micron)}]
  set height [expr {[$master getHeight] / double($micron)}]
  if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
    fail "LEF: $design is [$master getType], $width x $height um"
  }

  # Pins, supplies and blockages
  set signals  {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
      fail "LEF: pin $name has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name $shapes
    } else {
      dict set signals $name [string tolower [$mterm getIoType]]
    }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $supplies $supply]} {
      fail "LEF: no supply pin $supply"
      dict set supplies $supply 0
    }
  }
  set blockages [llength [$master getObstructions]]
  if {$blockages == 0} {
    fail "LEF: no blockage"
  }
  puts [format "LEF       %.3f x %.3f um, %d signal pins, VDD %d and VSS %d shapes, %d blockages" \
    $width $height [dict size $signals] [dict get $supplies VDD] [dict get $supplies VSS] $blockages]

  # The chip grid lands on the supply pins, so no blockage on their layer may
  # overlap them.
  set open 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set covered 0
        foreach blockage [$master getObstructions] {
          if {[$blockage getTechLayer] eq [$shape getTechLayer]
              && min([$blockage xMax], [$shape xMax]) > max([$blockage xMin], [$shape xMin])
              && min([$blockage yMax], [$shape yMax]) > max([$blockage yMin], [$shape yMin])} {
            set covered 1
            break
          }
        }
        if {$covered} {
          fail [format "LEF: %s shape on %s at (%.3f, %.3f) under a blockage" [$mterm getName] \
            [[$shape getTechLayer] getName] [expr {[$shape xMin] / double($micron)}] [expr {[$shape yMin] / double($micron)}]]
        } else {
          incr open
        }
      }
    }
  }
  puts [format "LEF       %d supply shapes free of blockages" $open]

  # Each corner's model against the abstract
  foreach corner $corners {
    set cell [lindex [get_lib_cells ${design}_$corner/$design] 0]
    if {$cell eq ""} {
      fail "$corner Liberty: no cell $design"
      continue
    }
    dict for {name direction} $signals {
      set port [$cell find_liberty_port $name]
      if {$port eq "NULL"} {
        fail "$corner Liberty: no pin $name"
      } elseif {[sta::liberty_port_direction $port] ne $direction} {
        fail "$corner Liberty: $name is [sta::liberty_port_direction $port], LEF $direction"
      }
    }
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
      dict incr roles [$arc_set role]
    }
    foreach role {setup hold {Reg Clk to Q} {max clock tree path}} {
      if {![dict exists $roles $role]} {
        fail "$corner Liberty: no $role arc"
      }
    }
    puts [format "%-9s %s" "$corner arcs" $roles]
  }

  # One instance under a top, every signal pin on a top port
  set widths {}
  dict for {name direction} $signals {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $widths $bus] || $bit >= [dict get $widths $bus]} {
        dict set widths $bus [expr {$bit + 1}]
      }
      dict set directions $bus $direction
    } else {
      dict set widths $name 0
      dict set directions $name $direction
    }
  }
  set top $::env(LOG_DIR)/handoff_top.v
  set stream [open $top w]
  puts $stream "module handoff_top ([join [dict keys $widths] {, }]);"
  dict for {port bits} $widths {
    set range [expr {$bits ? "\[[expr {$bits - 1}]:0\] " : ""}]
    puts $stream "  [dict get $directions $port] $range$port;"
  }
  set connections [lmap port [dict keys $widths] { format ".%s(%s)" $port $port }]
  puts $stream "  $design u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $top
  link_design handoff_top

  create_clock -name clk_core -period 1000 [get_ports clk_core]
  create_clock -name hclk -period 5000 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_output_delay 0 -clock clk_core [get_ports bp_valid]
  set_output_delay 0 -clock hclk [get_ports {hrdata[0]}]

  # The slow model must give the latest clock-to-output, the fast one the
  # earliest; a fast view written beside the slow one had the slow figure.
  set previous ""
  foreach corner $corners {
    set arrivals {}
    foreach output {bp_valid hrdata[0]} {
      set path [lindex [find_timing_paths -to [get_ports $output] -scenes $corner -path_delay max] 0]
      if {$path eq ""} {
        fail "$corner: no path to $output"
        lappend arrivals 0
        continue
      }
      lappend arrivals [expr {[$path data_arrival_time] * 1e12}]
    }
    puts [format "%-9s clk_core to bp_valid %6.1f ps, hclk to hrdata\[0\] %6.1f ps" $corner {*}$arrivals]
    if {$previous ne "" && [lindex $arrivals 0] >= [lindex $previous 0]} {
      fail "$corner: clock-to-output [format %.1f [lindex $arrivals 0]] ps, not below the slower corner's"
    }
    set previous $arrivals
  }

  finish
}

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

if {$check eq "netlist"} {
  source $::env(PLATFORM_TCL)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $views/$design.v
  link_design $design

  set block [ord::get_db_block]
  puts [format "netlist   %d instances, %d ports" [llength [$block getInsts]] [llength [$block getBTerms]]]
  foreach supply {VDD VSS} {
    if {[$block findBTerm $supply] ne "NULL"} {
      fail "netlist: supply port $supply in the netlist without supplies"
    }
  }

  # The SPEF must name the netlist's own nets. Drivers of nets that nothing
  # reads (tie outputs, clock-tree dummy loads, unused SRAM outputs) have no
  # wire and stay unannotated.
  if {[catch {tee -variable messages -quiet [list read_spef $views/$design.spef]} error]} {
    fail "SPEF: $error"
  }
  foreach line [split $messages \n] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $line]} {
      fail "SPEF: $line"
    }
  }
  tee -variable report -quiet {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  set floating 0
  foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr unannotated
    set term [expr {[string first / $name] < 0 ? [$block findBTerm $name] : [$block findITerm $name]}]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
      }
    }
    if {$loads} {
      fail "SPEF: $name drives $loads loads without parasitics"
    } else {
      incr floating
    }
  }
  puts [format "SPEF      %d drivers unannotated, %d of them with no load" $unannotated $floating]

  # Each mode's SDC in a mode of its own; any warning fails it, since an
  # unmatched name leaves its paths unconstrained at the top.
  set clocks {func {clk_core clk_half clk_quarter hclk} shift {scan_clk}}
  dict for {mode expected} $clocks {
    set sdc $views/${design}_$mode.sdc
    if {[catch {tee -variable messages -quiet [list read_sdc -mode $mode $sdc]} error]} {
      fail "$mode SDC: $error"
      continue
    }
    foreach line [split $messages \n] {
      if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
        fail "$mode SDC: $line"
      }
    }
    set names [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
    if {$names ne [lsort $expected]} {
      fail "$mode SDC: clocks $names, expected $expected"
    }
    puts [format "%-9s clocks %s" "$mode SDC" $names]
  }

  finish
}

fail "unknown check $check"
finish
