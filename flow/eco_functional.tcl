# ----------------------------------------------------------------------------
# eco_functional.tcl
# Release 2.1 counter, ID and handshake edit on the released layout
# ----------------------------------------------------------------------------

# Run by 'make eco-layout' on 5_0_release.odb, a copy of the release's
# 6_final.odb. Writes 5_1_functional.odb, its DEF and netlist, and the nets
# whose wiring the edit changed (5_1_functional_nets.txt). Those nets get
# new guides and lose their wires here; eco_functional_route.tcl then
# routes every net again from the guides.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_functional_sites.tcl

read_db $::env(RESULTS_DIR)/5_0_release.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The release's guides stay for every net that the edit leaves alone, as in
# the post-route ECO stage; the nets that it changes get new ones.
source $::env(FLOW_SCRIPTS)/ndr_layers.tcl
global_route -start_incremental

set id_before 0x55424401
set id_after  0x55424402

set group_cell    OR4x1_ASAP7_75t_R
set half_cell     NOR2x1_ASAP7_75t_R
set full_cell     AND3x4_ASAP7_75t_R
set force_cell    OR2x2_ASAP7_75t_R
set tie_cell      TIEHIx1_ASAP7_75t_R
set gate_cell     AND2x2_ASAP7_75t_R
set inverter_cell INVx1_ASAP7_75t_R
set nand_cell     NAND2x1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc pin_function {master_name pin_name} {
  global pin_functions
  set key $master_name/$pin_name
  if {![info exists pin_functions($key)]} {
    set port [lindex [get_lib_pins -quiet */$key] 0]
    if {$port eq ""} { utl::error FLW 800 "$key: not in the Liberty files" }
    set pin_functions($key) [$port function]
  }
  return $pin_functions($key)
}

# A buffer's output function is one of its input pins.
proc is_buffer {inst} {
  set output [output_term $inst]
  if {$output eq "NULL" || [[$inst getMaster] isSequential]} { return 0 }
  set function [pin_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq $function} { return 1 }
  }
  return 0
}

# Logic value of a net from its cells' Liberty functions. Every register
# output in its fan-in must be set in the array that values_name names,
# by net name.
proc net_value {net values_name} {
  upvar 1 $values_name values
  set name [$net getName]
  if {[info exists values($name)]} { return $values($name) }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { utl::error FLW 801 "$name: no cell drives it" }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} { utl::error FLW 801 "$name: register [$inst getName] has no value" }
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { dict set inputs [[$term getMTerm] getName] [net_value [$term getNet] values] }
  }
  set function [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* && + ||} $function] {[dict get $inputs &]}]
  set values($name) [expr $text]
  return $values($name)
}

# Combinational cells and registers in the fan-in of the nets: {gates registers},
# each a dict by instance name
proc fanin_cone {nets} {
  set gates {}
  set registers {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { utl::error FLW 802 "[$net getName]: no cell drives it" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set registers [$inst getName] $inst
      continue
    }
    dict set gates [$inst getName] $inst
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { lappend nets [$term getNet] }
    }
  }
  return [list $gates $registers]
}

proc qn_net {inst} {
  set term [$inst findITerm QN]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { utl::error FLW 803 "[$inst getName]: no QN net" }
  return [$term getNet]
}

proc median {values} {
  set values [lsort -real $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} { return [lindex $values $middle] }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc term_place {term} {
  lassign [$term getAvgXY] found x y
  return [format "(%.3f, %.3f)" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Registers by name
# ----------------------------------------------------------------------------

set counter_bits {}
set address_bits {}
set read_pending ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_ahb_regs\.u_status_crossing\.([a-z]+)_count\\?\[([0-9]+)\\?\]} $name - counter bit]} {
    dict set counter_bits $counter $bit $inst
  } elseif {[regexp {^u_ahb_regs\.data_address\\?\[([0-9]+)\\?\]} $name - bit]} {
    dict set address_bits $bit $inst
  } elseif {[regexp {^u_ahb_regs\.read_pending\$} $name]} {
    set read_pending $inst
  }
}
if {[dict size $address_bits] != 10 || $read_pending eq ""} {
  utl::error FLW 804 "[dict size $address_bits] data_address registers and read_pending '$read_pending' found"
}

set enable_patterns [dict create \
    dropped     {^u_lane_allocator\.count_dropped\$} \
    unconfirmed {^u_lane\\?\[[0-9]+\\?\]\.unconfirmed\$} \
    report      {^u_report_link\.count_report\$} \
    start       {^u_lane_allocator\.count_start\$}]
set reset_pattern {^u_clkgen\.rst_core\$}

# ----------------------------------------------------------------------------
# Counters: next state, events and reset
# ----------------------------------------------------------------------------

# Each counter's next state must read only its own 16 registers, its event
# registers (two lanes for the unconfirmed count) and the core reset.
set counters {}
dict for {counter pattern} $enable_patterns {
  if {![dict exists $counter_bits $counter] || [dict size [dict get $counter_bits $counter]] != 16} {
    utl::error FLW 805 "${counter}_count: 16 registers expected"
  }
  set bits {}
  set qn_nets {}
  set d_nets {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set inst [dict get $counter_bits $counter $bit]
    lappend bits $inst
    lappend qn_nets [qn_net $inst]
    lappend d_nets [[$inst findITerm D] getNet]
  }
  lassign [fanin_cone $d_nets] gates registers

  set events {}
  set reset ""
  set own 0
  dict for {name inst} $registers {
    if {[lsearch -exact $bits $inst] >= 0} {
      incr own
    } elseif {[regexp $pattern $name]} {
      lappend events $inst
    } elseif {[regexp $reset_pattern $name]} {
      set reset $inst
    } else {
      utl::error FLW 806 "${counter}_count: its next state reads $name"
    }
  }
  if {$own != 16 || ![llength $events] || $reset eq ""} {
    utl::error FLW 806 "${counter}_count: reads $own of its bits, [llength $events] event registers, reset '$reset'"
  }
  dict set counters $counter [dict create bits $bits qn_nets $qn_nets reset $reset events $events]
  utl::info FLW 809 "${counter}_count: [dict size $gates] cells in the next state, events\
      [lmap event $events { $event getName }]"
}

# Next state of a counter as an integer for a count, the event registers'
# values and the reset, read from the nets now on the D pins
proc counter_next {counter count events reset} {
  set entry [dict get $::counters $counter]
  array set values {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set values([[lindex [dict get $entry qn_nets] $bit] getName]) [expr {!(($count >> $bit) & 1)}]
  }
  foreach event [dict get $entry events] value $events {
    set values([[qn_net $event] getName]) [expr {!$value}]
  }
  set values([[qn_net [dict get $entry reset]] getName]) [expr {!$reset}]
  set next 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set d_net [[[lindex [dict get $entry bits] $bit] findITerm D] getNet]
    set next [expr {$next | ([net_value $d_net values] << $bit)}]
  }
  return $next
}

# Counts, event values and resets that the edit is judged on. Every count
# with a single bit clear is among them, so that each bit's place in the
# all-ones detect is tried.
proc counter_cases {counter} {
  set lanes [llength [dict get $::counters $counter events]]
  set counts {0x0000 0x0001 0x00FF 0xFF00 0x8000 0xFFFF}
  for {set bit 0} {$bit < 16} {incr bit} { lappend counts [expr {0xFFFF ^ (1 << $bit)}] }
  for {set index 0} {$index < 6} {incr index} { lappend counts [expr {int(rand() * 0x10000)}] }
  set cases {}
  foreach count $counts {
    for {set events 0} {$events < (1 << $lanes)} {incr events} {
      set values {}
      for {set lane 0} {$lane < $lanes} {incr lane} { lappend values [expr {($events >> $lane) & 1}] }
      foreach reset {0 1} { lappend cases [list $count $values $reset] }
    }
  }
  return $cases
}

expr {srand(2)}
dict for {counter entry} $counters {
  foreach case [counter_cases $counter] {
    lassign $case count events reset
    set increment [expr {[tcl::mathfunc::max {*}$events] && !$reset}]
    set expected [expr {$reset ? 0 : ($increment ? ($count + 1) & 0xFFFF : $count)}]
    set next [counter_next $counter $count $events $reset]
    if {$next != $expected} {
      utl::error FLW 810 [format "%s_count before the edit: from 0x%04X, events %s, reset %d, next 0x%04X, expected 0x%04X" \
          $counter $count $events $reset $next $expected]
    }
  }
}
utl::info FLW 811 "the four counters wrap as released"

# Copies of the core reset: nets reached from rst_core's QN through buffers
# only, by name, each with its net and its number of buffers from rst_core
proc reset_copies {reset} {
  set copies {}
  set queue [list [qn_net $reset] 0]
  while {[llength $queue]} {
    set queue [lassign $queue net depth]
    if {[dict exists $copies [$net getName]]} { continue }
    dict set copies [$net getName] [list $net $depth]
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [is_buffer [$term getInst]]} {
        lappend queue [[output_term [$term getInst]] getNet] [expr {$depth + 1}]
      }
    }
  }
  return $copies
}

# ----------------------------------------------------------------------------
# ID on the read path
# ----------------------------------------------------------------------------

set data_ports {}
for {set bit 0} {$bit < 32} {incr bit} {
  set port [$block findBTerm "hrdata\[$bit\]"]
  if {$port eq "NULL"} { utl::error FLW 812 "port hrdata\[$bit\] not found" }
  lappend data_ports [$port getNet]
}
lassign [fanin_cone $data_ports] read_gates read_registers
set read_registers [lsort [dict keys $read_registers]]
set address_nets [lmap bit [lsort -integer [dict keys $address_bits]] { qn_net [dict get $address_bits $bit] }]

# hrdata as an integer for an address, read_pending and a seed that sets
# every other register of the read path
proc read_data {address pending seed} {
  expr {srand($seed)}
  array set values {}
  foreach name $::read_registers {
    set values([[qn_net [$::block findInst $name]] getName]) [expr {rand() < 0.5}]
  }
  foreach net $::address_nets bit [lsort -integer [dict keys $::address_bits]] {
    set values([$net getName]) [expr {!(($address >> $bit) & 1)}]
  }
  set values([[qn_net $::read_pending] getName]) [expr {!$pending}]
  set data 0
  for {set bit 0} {$bit < 32} {incr bit} {
    set data [expr {$data | ([net_value [lindex $::data_ports $bit] values] << $bit)}]
  }
  return $data
}

foreach seed {1 2 3 4} {
  set id [read_data 0 1 $seed]
  if {$id != $id_before} { utl::error FLW 813 [format "ID reads 0x%08X before the edit, 0x%08X expected" $id $id_before] }
}

# Reads away from ID, to be compared after the edit
expr {srand(5)}
set read_cases {}
for {set index 0} {$index < 24} {incr index} {
  set address [expr {1 + int(rand() * 1023)}]
  set pending [expr {rand() < 0.75}]
  set seed [expr {100 + $index}]
  lappend read_cases [list $address $pending $seed [read_data $address $pending $seed]]
}

# The ID decode is the address-only net that is 0 at word 0 and 1 at every
# other word (data_address != 0). It is found in the cone of the lowest bit
# that ID sets, where it joins the read data.
proc address_only {net} {
  lassign [fanin_cone [list $net]] gates registers
  foreach name [dict keys $registers] {
    if {![regexp {^u_ahb_regs\.data_address\\?\[} $name]} { return 0 }
  }
  return 1
}

proc decodes_id {net} {
  for {set address 0} {$address < 1024} {incr address} {
    array unset values
    foreach address_net $::address_nets bit [lsort -integer [dict keys $::address_bits]] {
      set values([$address_net getName]) [expr {!(($address >> $bit) & 1)}]
    }
    if {[net_value $net values] != ($address != 0)} { return 0 }
  }
  return 1
}

proc bit_driver {bit} {
  set net [lindex $::data_ports $bit]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    if {![is_buffer $inst]} { return $inst }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set net [$term getNet] }
    }
  }
}

# Pins where the ID decode enters the read data of one bit
proc decode_joins {bit decode_nets} {
  lassign [fanin_cone [list [lindex $::data_ports $bit]]] gates registers
  set joins {}
  dict for {name inst} $gates {
    if {[address_only [[output_term $inst] getNet]]} { continue }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [lsearch -exact $decode_nets [[$term getNet] getName]] >= 0} {
        lappend joins $term
      }
    }
  }
  return $joins
}

set decode_bit 0
while {!(($id_before >> $decode_bit) & 1)} { incr decode_bit }
lassign [fanin_cone [list [lindex $data_ports $decode_bit]]] gates registers
set decode_nets {}
dict for {name inst} $gates {
  set net [[output_term $inst] getNet]
  if {[address_only $net] && [decodes_id $net]} { lappend decode_nets [$net getName] }
}
if {![llength $decode_nets]} { utl::error FLW 814 "no ID decode in the cone of hrdata\[$decode_bit\]" }
utl::info FLW 815 "ID decode (data_address != 0): $decode_nets"
set decode_net [$block findNet [lindex $decode_nets 0]]

# ----------------------------------------------------------------------------
# Handshakes in a core reset
# ----------------------------------------------------------------------------

set snapshot_bits {}
set handshake {}
set handshake_patterns [dict create \
    snapshot_acknowledge {^u_ahb_regs\.u_status_crossing\.snapshot_acknowledge\$} \
    snapshot_request     {^u_ahb_regs\.u_status_crossing\.u_snapshot_request_sync\.(q|stage_last)\$} \
    reload_acknowledge   {^u_ahb_regs\.u_config_shadow\.reload_acknowledge\$} \
    reload_request       {^u_ahb_regs\.u_config_shadow\.u_request_sync\.(q|stage_last)\$}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_ahb_regs\.u_status_crossing\.snapshot\\?\[([0-9]+)\\?\]} $name - bit]} {
    dict set snapshot_bits $bit $inst
    continue
  }
  dict for {role pattern} $handshake_patterns {
    if {[regexp $pattern $name]} { dict lappend handshake $role $inst }
  }
}
if {[dict size $snapshot_bits] != 69} {
  utl::error FLW 860 "[dict size $snapshot_bits] snapshot registers found, 69 expected"
}
dict for {role pattern} $handshake_patterns {
  if {![dict exists $handshake $role] || [llength [dict get $handshake $role]] != 1} {
    utl::error FLW 860 "$role: one register expected, found '[expr {[dict exists $handshake $role] ? [dict get $handshake $role] : {}}]'"
  }
  dict set handshake $role [lindex [dict get $handshake $role] 0]
}
set core_reset [dict get $counters dropped reset]

# Every output net of each register in the values array, by the register's
# state (QN nets take its complement)
proc set_register {values_name inst state} {
  upvar 1 $values_name values
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} { continue }
    set pin [[$term getMTerm] getName]
    set values([[$term getNet] getName]) [expr {[string match QN* $pin] ? !$state : $state}]
  }
}

# Value of a register's D pin for a dict of register states by instance
proc next_state {inst states} {
  array set values {}
  dict for {name state} $states { set_register values [$::block findInst $name] $state }
  return [net_value [[$inst findITerm D] getNet] values]
}

# A scan flop's SI pin is the chain's, not a functional load.
proc functional_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} { continue }
    if {[[[$term getInst] getMaster] isSequential] && [[$term getMTerm] getName] eq "SI"} { continue }
    lappend loads $term
  }
  return $loads
}

# Random states of the registers in a D pin's cone, with the named ones
# set as given
proc cone_states {registers seed fixed} {
  expr {srand($seed)}
  set states {}
  foreach name $registers { dict set states $name [expr {rand() < 0.5}] }
  dict for {name state} $fixed { dict set states $name $state }
  return $states
}

set snapshot_request_name     [[dict get $handshake snapshot_request] getName]
set snapshot_acknowledge_name [[dict get $handshake snapshot_acknowledge] getName]
set reload_request_name       [[dict get $handshake reload_request] getName]
set reload_acknowledge_name   [[dict get $handshake reload_acknowledge] getName]
set core_reset_name           [$core_reset getName]

# Snapshot bit before the edit: it loads its source on the first cycle of a
# request (request and no acknowledge) and holds otherwise. The loaded value
# of every sample, taken out of reset, is kept for the check after the edit.
set snapshot_samples {}
dict for {bit inst} $snapshot_bits {
  lassign [fanin_cone [list [[$inst findITerm D] getNet]]] gates registers
  set registers [dict keys $registers]
  foreach name [list [$inst getName] $snapshot_request_name $snapshot_acknowledge_name] {
    if {[lsearch -exact $registers $name] < 0} { utl::error FLW 861 "snapshot\[$bit\]: its next state does not read $name" }
  }
  for {set seed 0} {$seed < 8} {incr seed} {
    set load [cone_states $registers [expr {1000 * $bit + $seed}] \
        [list $snapshot_request_name 1 $snapshot_acknowledge_name 0 $core_reset_name 0 [$inst getName] 0]]
    set loaded [next_state $inst $load]
    dict set load [$inst getName] 1
    if {[next_state $inst $load] != $loaded} { utl::error FLW 862 "snapshot\[$bit\]: a load depends on the held value" }
    dict lappend snapshot_samples $bit [list $load $loaded]
    foreach {request acknowledge} {0 0 0 1 1 1} {
      foreach held {0 1} {
        set states [dict merge $load [list $snapshot_request_name $request $snapshot_acknowledge_name $acknowledge \
            [$inst getName] $held]]
        if {[next_state $inst $states] != $held} {
          utl::error FLW 862 "snapshot\[$bit\]: not held with request $request and acknowledge $acknowledge"
        }
      }
    }
  }
}
utl::info FLW 863 "snapshot: [dict size $snapshot_bits] registers load on a request and hold otherwise, as released"

# The snapshot acknowledge reads the gated request after the edit, and must
# keep its next state in every state of its cone.
set snapshot_acknowledge [dict get $handshake snapshot_acknowledge]
lassign [fanin_cone [list [[$snapshot_acknowledge findITerm D] getNet]]] gates registers
set acknowledge_registers [lsort -unique [concat [dict keys $registers] [list $core_reset_name]]]
if {[llength $acknowledge_registers] > 12} {
  utl::error FLW 864 "snapshot acknowledge: [llength $acknowledge_registers] registers in its cone, at most 12 expected"
}
set acknowledge_cases {}
for {set index 0} {$index < (1 << [llength $acknowledge_registers])} {incr index} {
  set states {}
  set position 0
  foreach name $acknowledge_registers {
    dict set states $name [expr {($index >> $position) & 1}]
    incr position
  }
  lappend acknowledge_cases [list $states [next_state $snapshot_acknowledge $states]]
}

# Reload acknowledge before the edit: cleared by the core reset and without
# a request. Every state of its cone is tried when it is small enough.
set reload_acknowledge [dict get $handshake reload_acknowledge]
lassign [fanin_cone [list [[$reload_acknowledge findITerm D] getNet]]] gates registers
set reload_registers [dict keys $registers]
foreach name [list $reload_request_name $reload_acknowledge_name $core_reset_name] {
  if {[lsearch -exact $reload_registers $name] < 0} { utl::error FLW 864 "reload acknowledge: its next state does not read $name" }
}
if {[llength $reload_registers] > 12} {
  utl::error FLW 864 "reload acknowledge: [llength $reload_registers] registers in its cone, at most 12 expected"
}
set reload_cases {}
for {set index 0} {$index < (1 << [llength $reload_registers])} {incr index} {
  set states {}
  set position 0
  foreach name $reload_registers {
    dict set states $name [expr {($index >> $position) & 1}]
    incr position
  }
  set next [next_state $reload_acknowledge $states]
  set running [next_state $reload_acknowledge [dict merge $states [list $core_reset_name 0]]]
  if {$next != ([dict get $states $core_reset_name] ? 0 : $running)} {
    utl::error FLW 865 "reload acknowledge: not cleared by the core reset before the edit"
  }
  if {$next && ![dict get $states $reload_request_name]} {
    utl::error FLW 865 "reload acknowledge: set without a request before the edit"
  }
  lappend reload_cases [list $states $running]
}
utl::info FLW 866 "reload acknowledge: [llength $reload_registers] registers in its cone, cleared by the core reset, as released"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set added   {}
set changed {}

proc add_cell {master_name name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 816 "$master_name: no such cell" }
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  [output_term $inst] connect $output
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    lappend ::changed $net
  }
  lappend ::added $inst
  lappend ::changed $output
  return $output
}

proc move_term {term net} {
  set before [$term getNet]
  $term disconnect
  $term connect $net
  utl::info FLW 817 "[term_name $term] at [term_place $term]: [$before getName] -> [$net getName]"
  lappend ::changed $before $net
}

# Counters
# At 0xFFFF every bit is 1, so forcing each bit's next state to 1 while the
# count is all ones and the core reset is not asserted holds the count. An
# OR2 between each bit's last gate and D takes a full term built from the
# counter's own registers, in parallel with the carry chain: four OR4 find
# a zero in each nibble, two NOR2 give each half's all-ones, and an AND3
# joins them with the reset.
#
# The AND3 takes the reset from the copy with the fewest buffers from
# rst_core among those driven within 20 um of the counter's bits. The
# copies at the bits' own last gates lie at the end of the reset tree (nine
# or ten buffers, up to 34 loads). On release 1.4 they reach the AND3 170
# to 220 ps after the copies chosen here, and a full term taken from one of
# them left the unconfirmed count +38.4 ps of setup slack at SS.
dict for {counter entry} $counters {
  set bits [dict get $entry bits]
  set x [median [lmap inst $bits { lindex [[$inst findITerm D] getAvgXY] 1 }]]
  set y [median [lmap inst $bits { lindex [[$inst findITerm D] getAvgXY] 2 }]]
  set reset_net ""
  dict for {name copy} [reset_copies [dict get $entry reset]] {
    lassign $copy net depth
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {hypot($driver_x - $x, $driver_y - $y) / $dbu}]
    if {$distance > 20} { continue }
    if {$reset_net eq "" || $depth < $reset_depth || ($depth == $reset_depth && $distance < $reset_distance)} {
      set reset_net $net
      set reset_depth $depth
      set reset_distance $distance
    }
  }
  if {$reset_net eq ""} { utl::error FLW 807 "${counter}_count: no copy of the core reset within 20 um" }

  set groups {}
  for {set group 0} {$group < 4} {incr group} {
    set connections {}
    foreach pin {A B C D} net [lrange [dict get $entry qn_nets] [expr {4 * $group}] [expr {4 * $group + 3}]] {
      lappend connections $pin $net
    }
    lappend groups [add_cell $group_cell eco_saturate_${counter}_group$group $connections]
  }
  set halves {}
  for {set half 0} {$half < 2} {incr half} {
    lappend halves [add_cell $half_cell eco_saturate_${counter}_half$half \
        [list A [lindex $groups [expr {2 * $half}]] B [lindex $groups [expr {2 * $half + 1}]]]]
  }
  set full [add_cell $full_cell eco_saturate_${counter}_full \
      [list A [lindex $halves 0] B [lindex $halves 1] C $reset_net]]
  utl::info FLW 818 [format "%s_count: full term takes the reset from %s, %d buffers from rst_core, %.1f um from the bits" \
      $counter [$reset_net getName] $reset_depth $reset_distance]

  set bit 0
  foreach inst [dict get $entry bits] {
    set d_term [$inst findITerm D]
    move_term $d_term [add_cell $force_cell eco_saturate_${counter}_bit$bit [list A [$d_term getNet] B $full]]
    incr bit
  }
}

# ID
# A bit that ID clears loses the decode where it joins the bit's read data
# (the pin is tied high, as it is at every other word). A bit that ID sets
# has its read data ANDed with the decode ahead of the gate that joins
# read_pending, so that the bit reads 1 at word 0.
for {set bit 0} {$bit < 32} {incr bit} {
  set before [expr {($id_before >> $bit) & 1}]
  set after  [expr {($id_after >> $bit) & 1}]
  if {$before == $after} { continue }
  if {$before} {
    set joins [decode_joins $bit $decode_nets]
    if {![llength $joins]} { utl::error FLW 819 "hrdata\[$bit\]: the ID decode does not join it" }
    set tie [add_cell $tie_cell eco_id_bit${bit}_tie {}]
    foreach term $joins { move_term $term $tie }
    continue
  }
  set final [bit_driver $bit]
  set data_terms {}
  foreach term [$final getITerms] {
    if {![$term isInputSignal]} { continue }
    lassign [fanin_cone [list [$term getNet]]] gates registers
    if {[dict keys $registers] ne [list [$read_pending getName]]} { lappend data_terms $term }
  }
  if {[llength $data_terms] != 1} {
    utl::error FLW 820 "hrdata\[$bit\]: [$final getName] takes [llength $data_terms] read-data inputs, 1 expected"
  }
  set term [lindex $data_terms 0]
  set gated [add_cell $gate_cell eco_id_bit${bit}_gate [list A [$term getNet] B $decode_net]]
  move_term $term $gated
}

# Handshakes
# The snapshot must not load in a core reset. Its request is gated at the
# synchronizer's output: every functional load of the QN net there moves to
# QN OR reset (an INV and a NAND2 with a copy of the reset's QN), so the
# load enable and the acknowledge, already cleared by the reset, both see
# no request while the core is in reset.
#
# The reload acknowledge must follow the request in a core reset: its D
# pin takes the released next state OR (request AND reset), a NOR2 of the
# two QN nets into an OR2.
#
# Each takes the copy of the reset with the fewest buffers from rst_core
# among those driven within 20 um of the register, as the counters do.
proc reset_near {reset inst} {
  lassign [[$inst findITerm D] getAvgXY] found x y
  set chosen ""
  dict for {name copy} [reset_copies $reset] {
    lassign $copy net depth
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {hypot($driver_x - $x, $driver_y - $y) / $::dbu}]
    if {$distance > 20} { continue }
    if {$chosen eq "" || $depth < $chosen_depth || ($depth == $chosen_depth && $distance < $chosen_distance)} {
      set chosen $net
      set chosen_depth $depth
      set chosen_distance $distance
    }
  }
  if {$chosen eq ""} { utl::error FLW 867 "[$inst getName]: no copy of the core reset within 20 um" }
  utl::info FLW 867 [format "%s: reset from %s, %d buffers from rst_core, %.1f um away" \
      [$inst getName] [$chosen getName] $chosen_depth $chosen_distance]
  return $chosen
}

set snapshot_request [dict get $handshake snapshot_request]
set request_qn [qn_net $snapshot_request]
set request_loads [functional_loads $request_qn]
set reset_net [reset_near $core_reset $snapshot_request]
set request_net [add_cell $inverter_cell eco_snapshot_request [list A $request_qn]]
set held_net [add_cell $nand_cell eco_snapshot_request_reset [list A $request_net B $reset_net]]
foreach term $request_loads { move_term $term $held_net }

set reset_net [reset_near $core_reset $reload_acknowledge]
set answer_net [add_cell $half_cell eco_reload_acknowledge_reset \
    [list A [qn_net [dict get $handshake reload_request]] B $reset_net]]
set d_term [$reload_acknowledge findITerm D]
move_term $d_term [add_cell $force_cell eco_reload_acknowledge_next [list A [$d_term getNet] B $answer_net]]

# ----------------------------------------------------------------------------
# Checks on the edited netlist
# ----------------------------------------------------------------------------

expr {srand(2)}
dict for {counter entry} $counters {
  foreach case [counter_cases $counter] {
    lassign $case count events reset
    set increment [expr {[tcl::mathfunc::max {*}$events] && !$reset && $count != 0xFFFF}]
    set expected [expr {$reset ? 0 : ($increment ? $count + 1 : $count)}]
    set next [counter_next $counter $count $events $reset]
    if {$next != $expected} {
      utl::error FLW 821 [format "%s_count after the edit: from 0x%04X, events %s, reset %d, next 0x%04X, expected 0x%04X" \
          $counter $count $events $reset $next $expected]
    }
  }
}
utl::info FLW 822 "the four counters hold at 0xFFFF"

foreach seed {1 2 3 4} {
  set id [read_data 0 1 $seed]
  if {$id != $id_after} { utl::error FLW 823 [format "ID reads 0x%08X after the edit, 0x%08X expected" $id $id_after] }
  if {[read_data 0 0 $seed] != 0} { utl::error FLW 823 "hrdata is not 0 without read_pending" }
}
foreach case $read_cases {
  lassign $case address pending seed data
  if {[read_data $address $pending $seed] != $data} {
    utl::error FLW 824 [format "word 0x%03X reads differently after the edit" $address]
  }
}
utl::info FLW 825 [format "ID reads 0x%08X, %d other reads unchanged" $id_after [llength $read_cases]]

dict for {bit samples} $snapshot_samples {
  set inst [dict get $snapshot_bits $bit]
  foreach sample $samples {
    lassign $sample load loaded
    foreach {request acknowledge} {0 0 0 1 1 0 1 1} {
      foreach reset {0 1} {
        foreach held {0 1} {
          set states [dict merge $load [list $snapshot_request_name $request $snapshot_acknowledge_name $acknowledge \
              $core_reset_name $reset [$inst getName] $held]]
          set expected [expr {($request && !$acknowledge && !$reset) ? $loaded : $held}]
          if {[next_state $inst $states] != $expected} {
            utl::error FLW 868 "snapshot\[$bit\] after the edit: request $request, acknowledge $acknowledge, reset $reset, held $held"
          }
        }
      }
    }
  }
}
utl::info FLW 868 "snapshot: [dict size $snapshot_bits] registers load on a request outside a core reset and hold otherwise"

foreach case $acknowledge_cases {
  lassign $case states next
  if {[next_state $snapshot_acknowledge $states] != $next} {
    utl::error FLW 868 "snapshot acknowledge after the edit: states $states, next state changed"
  }
}
utl::info FLW 868 "snapshot acknowledge: next state unchanged in [llength $acknowledge_cases] states"

foreach case $reload_cases {
  lassign $case states running
  set request [dict get $states $reload_request_name]
  set expected [expr {$request && ([dict get $states $core_reset_name] || $running)}]
  if {[next_state $reload_acknowledge $states] != $expected} {
    utl::error FLW 869 "reload acknowledge after the edit: states $states, expected $expected"
  }
}
utl::info FLW 869 "reload acknowledge: follows the request in a core reset, as released outside it ([llength $reload_cases] states)"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each added cell goes to the free sites nearest to the placed loads of its
# output, the gates it joins. A cell whose loads are not placed yet (a
# detect's OR4 and NOR2) goes next to the drivers of its inputs instead.
# Cells that drive released cells are placed first, the others in the order
# of creation, so that the full AND3 finds its bit gates placed and each
# NOR2 its OR4. The median of the pins is taken, so that one distant pin
# does not pull a cell away from the rest (on release 1.4,
# unconfirmed_count[0] stands 35 um from the counter's other bits).
proc load_points {inst} {
  set points {}
  foreach term [[[output_term $inst] getNet] getITerms] {
    if {[$term isInputSignal] && [[$term getInst] isPlaced]} { lappend points [$term getAvgXY] }
  }
  return $points
}

proc driver_points {inst} {
  set points {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} { continue }
    set driver [[$term getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] isPlaced]} { lappend points [$driver getAvgXY] }
  }
  return $points
}

proc place_added {inst} {
  set points [load_points $inst]
  if {![llength $points]} { set points [driver_points $inst] }
  if {![llength $points]} { utl::error FLW 828 "[$inst getName]: no placed cell to stand next to" }
  set x [median [lmap point $points { lindex $point 1 }]]
  set y [median [lmap point $points { lindex $point 2 }]]
  site_place $inst [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

site_rows_build
set waiting {}
foreach inst $added {
  if {[llength [load_points $inst]]} {
    place_added $inst
  } else {
    lappend waiting $inst
  }
}
foreach inst $waiting { place_added $inst }
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
site_legalize $added
foreach inst $added {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      utl::error FLW 827 "[term_name $term]: no supply after global_connect"
    }
  }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental

# The changed nets lose their wires; eco_functional_route.tcl routes them.
set names {}
foreach net [lsort -unique $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend names [$net getName]
}
set names [lsort -unique $names]
utl::info FLW 826 "[llength $added] cells added, [llength $names] nets to route"
set stream [open $::env(RESULTS_DIR)/5_1_functional_nets.txt w]
puts $stream [join $names \n]
close $stream

log_cmd write_db $::env(RESULTS_DIR)/5_1_functional.odb
write_def $::env(RESULTS_DIR)/5_1_functional.def
write_verilog $::env(RESULTS_DIR)/5_1_functional.v
