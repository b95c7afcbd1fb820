# ----------------------------------------------------------------------------
# check_clock_tree.tcl
# Clock-tree window, insertion and skew at one corner
# ----------------------------------------------------------------------------

# Run once for each corner with only that corner's Liberty loaded, as
# sign-off does. CHECK_DATABASE is the database, CHECK_LABEL names the stage
# and corner in the report, and CHECK_EDIT spoils the database for a bad case.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)

set block [ord::get_db_block]
set label $::env(CHECK_LABEL)
set failures 0

proc fail {message} {
  utl::warn FLW 961 "FAIL $::label: $message"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Targets (ps)
# ----------------------------------------------------------------------------

set window_limit        80
set insertion_limit     {clk_core 350 clk_half 420 clk_quarter 420}
set port_register_limit 25
set hclk_skew_limit     80

# west and east port registers on clk_core: 25 front-end captures, 73 report
# link and 22 bin stream registers
set port_register_count 120

# ----------------------------------------------------------------------------
# Timing against the built tree
# ----------------------------------------------------------------------------

if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  # extraction annotates the timer only through a SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(LOG_DIR) clock_tree_[regsub -all {\W} $label _].spef]
  write_spef $spef
  read_spef $spef
  utl::info FLW 960 "$label: parasitics extracted from the routed wires"
} else {
  # the flow's wire model, with clock wires on M5 as the tree was built
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  utl::info FLW 960 "$label: parasitics estimated from placement"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late rising arrival at a clock pin for one clock, in ps, from the clock's
# source edge; sources and dividers included.
proc late_arrival {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock_name \\^ \\(clock prop" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $time > $found} { set found $time }
    }
  }
  $paths finish
  return $found
}

# {pin arrival} for every register and macro clock pin of a clock
proc sink_arrivals {clock_name} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    # the divider flops are the divided clocks' sources, not sinks
    if {[regexp {^u_clkgen\.(half|quarter)\$} [get_full_name [$pin instance]]]} { continue }
    set time [late_arrival $pin $clock_name]
    if {$time eq ""} {
      fail "no propagated arrival at [get_full_name $pin] for $clock_name"
      continue
    }
    lappend found [get_full_name $pin] $time
  }
  return $found
}

proc summary {arrivals} {
  set times [dict values $arrivals]
  set sum 0.0
  foreach time $times { set sum [expr {$sum + $time}] }
  return [list [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] \
              [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Latest rising arrival at a pin over every path through it, in ps
proc any_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [expr {[[$paths next] arrival] * 1e12}]
    if {$found eq "" || $time > $found} { set found $time }
  }
  $paths finish
  return $found
}

# Stages from the clock port to one sink, walked back through each driver:
# a register's clock pin, else the input that arrives last.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc report_stages {label clock_name sink} {
  set stages {}
  set iterm [sta::sta_to_db_pin $sink]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        set stages [linsert $stages 0 [list [$bterm getName] port 0.0]]
      }
      break
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set stages [linsert $stages 0 [list [$inst getName] [$master getName] [any_arrival [sta_pin $driver]]]]
    if {[$master isSequential]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set iterm ""
    set latest -1e30
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
      set time [any_arrival [sta_pin $input]]
      if {$time ne "" && $time > $latest} {
        set latest $time
        set iterm $input
      }
    }
    if {$iterm eq ""} { break }
  }
  set previous 0.0
  lappend stages [list [get_full_name $sink] sink [any_arrival $sink]]
  foreach stage $stages {
    lassign $stage name cell time
    utl::info FLW 966 [format "%s %-11s stage %-44s %-24s %7.1f  +%6.1f ps" \
        $label $clock_name $name $cell $time [expr {$time - $previous}]]
    set previous $time
  }
}

# ----------------------------------------------------------------------------
# Synchronous domains
# ----------------------------------------------------------------------------

set window_early 1e30
set window_late  -1e30
foreach clock_name {clk_core clk_half clk_quarter} {
  set arrivals [sink_arrivals $clock_name]
  if {![dict size $arrivals]} {
    fail "$clock_name has no sinks"
    continue
  }
  lassign [summary $arrivals] mean early late count
  set sram_text ""
  dict for {pin time} $arrivals {
    if {[string match *u_macro/clk $pin]} { append sram_text [format " %.1f" $time] }
  }
  utl::info FLW 962 [format "%s %-11s %5d sinks  mean %6.1f  early %6.1f  late %6.1f  skew %5.1f ps  SRAM%s" \
      $label $clock_name $count $mean $early $late [expr {$late - $early}] $sram_text]
  if {$late > [dict get $insertion_limit $clock_name]} {
    fail [format "%s insertion %.1f ps over %d" $clock_name $late [dict get $insertion_limit $clock_name]]
  }
  set latest_pin ""
  dict for {pin time} $arrivals {
    if {$time == $late} { set latest_pin $pin }
  }
  report_stages $label $clock_name [get_pins $latest_pin]
  set window_early [expr {min($window_early, $early)}]
  set window_late  [expr {max($window_late, $late)}]
}
set window [expr {$window_late - $window_early}]
utl::info FLW 963 [format "%s window over clk_core, clk_half and clk_quarter %.1f ps (%.1f to %.1f)" \
    $label $window $window_early $window_late]
if {$window > $window_limit} {
  fail [format "window %.1f ps over %d" $window $window_limit]
}

# ----------------------------------------------------------------------------
# hclk
# ----------------------------------------------------------------------------

set arrivals [sink_arrivals hclk]
lassign [summary $arrivals] mean early late count
utl::info FLW 964 [format "%s hclk        %5d sinks  mean %6.1f  early %6.1f  late %6.1f  skew %5.1f ps" \
    $label $count $mean $early $late [expr {$late - $early}]]
if {$late - $early > $hclk_skew_limit} {
  fail [format "hclk skew %.1f ps over %d" [expr {$late - $early}] $hclk_skew_limit]
}

# ----------------------------------------------------------------------------
# clk_core port registers
# ----------------------------------------------------------------------------

# Registers that capture a west or east input or launch an east output
set port_clock_pins {}
foreach path [find_timing_paths -from [get_ports {fe_i[*] fe_q[*] fe_valid rpt_ready}] \
                  -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock_pin [[[get_property $path endpoint] instance] find_pin CLK]
  if {$clock_pin ne "NULL" && $clock_pin ne ""} { lappend port_clock_pins $clock_pin }
}
# An output path starts at the register's QN pin, so its clock pin is looked up.
foreach path [find_timing_paths -to [get_ports {bp_power[*] bp_bin[*] bp_occupied bp_valid rpt_data[*] rpt_valid}] \
                  -group_path_count 10000 -endpoint_path_count 1] {
  set clock_pin [[[get_property $path startpoint] instance] find_pin CLK]
  if {$clock_pin ne "NULL" && $clock_pin ne ""} { lappend port_clock_pins $clock_pin }
}
set arrivals {}
foreach pin [lsort -unique $port_clock_pins] {
  set time [late_arrival $pin clk_core]
  if {$time ne ""} { dict set arrivals [get_full_name $pin] $time }
}
if {[dict size $arrivals] != $port_register_count} {
  fail "[dict size $arrivals] clk_core port registers found, not $port_register_count"
} else {
  lassign [summary $arrivals] mean early late count
  set spread [expr {max($late - $mean, $mean - $early)}]
  utl::info FLW 965 [format "%s port registers %d  mean %6.1f  early %6.1f  late %6.1f  from mean %5.1f ps" \
      $label $count $mean $early $late $spread]
  if {$spread > $port_register_limit} {
    fail [format "port registers %.1f ps from their mean, over %d" $spread $port_register_limit]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "CLOCK TREE CHECK FAILED ($label): $failures"
  exit 1
}
puts "CLOCK TREE CHECK PASSED ($label)"
exit 0
