# ----------------------------------------------------------------------------
# place_check.tcl
# Stops the flow on a placed design that cannot be signed off
# ----------------------------------------------------------------------------

# Run by 'make place' on 3_place.odb. Reads the committed constraints afresh,
# so that any name in them that matches nothing stops the flow here.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each lookup is wrapped for the reading of the SDC and fails on an empty
# result; OpenSTA would only warn.
namespace eval strict {}
set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $lookups {
  rename ::$command ::strict::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::strict::COMMAND {*}$args]
    if {![llength $found]} {
      utl::warn FLW 940 "COMMAND $args matches nothing"
      incr ::unmatched
    }
    return $found
  }]
}
set ::unmatched 0
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
foreach command $lookups {
  rename ::$command {}
  rename ::strict::$command ::$command
}
if {$::unmatched} {
  utl::warn FLW 941 "$::unmatched constraint lookups match nothing"
  incr failures
}

source $::env(SET_RC_TCL)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ----------------------------------------------------------------------------

if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  utl::warn FLW 942 "the constraints leave paths untimed"
  incr failures
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 943 "$name is not fixed ([$inst getPlacementStatus])"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    utl::warn FLW 944 "$name is turned to [$inst getOrient]; its pins need N or FN"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 945 "$name lies outside the core"
    incr failures
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      utl::warn FLW 946 "$name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 947 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::warn FLW 948 "$net: $message"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -to $clock -corner slow -group_path_count 3 -format summary
  sta::redirect_string_begin
  report_checks -path_delay max -to $clock -corner slow -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 -format end
  set lines [split [sta::redirect_string_end] "\n"]
  set worst 0.0
  set total 0.0
  set count 0
  foreach line $lines {
    if {[regexp {(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr count
    }
  }
  utl::info FLW 949 [format "%-12s WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" $name $worst $total $count]
}

if {$failures} {
  utl::error FLW 950 "$failures placement checks failed"
}
