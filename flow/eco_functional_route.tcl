# ----------------------------------------------------------------------------
# eco_functional_route.tcl
# Routes an edit's nets with every other wire held
# ----------------------------------------------------------------------------

# Run by 'make eco-layout' on FUNCTIONAL_STEM.def, an edit's DEF whose
# changed nets (FUNCTIONAL_STEM_nets.txt) have no wires. Every other routed
# net is made special and its shapes become special wires, so that the
# router takes them as fixed shapes and routes the changed nets alone. The
# session reads the DEF, since the router is known to crash when this is
# done on a routed .odb. Its result, FUNCTIONAL_STEM_routed.odb, serves only
# as the source of the new wires, which eco_functional_splice.tcl copies
# into the edit's own database.
#
# With FUNCTIONAL_HOLD_ONLY=1 the session stops before routing, which
# checks a new database at a fraction of the memory.

source $::env(SCRIPTS_DIR)/util.tcl
set stem $::env(FUNCTIONAL_STEM)

# The main routing's options but -repair_pdn_vias, since the supply wiring
# of the held session is not copied back
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# ----------------------------------------------------------------------------
# Fallback: every net from new guides
# ----------------------------------------------------------------------------

# With FUNCTIONAL_FROM_GUIDES=1 the session reads the edit's database
# instead, routes every net globally and every wire again, as the
# post-route ECO stage (flow/eco.tcl) does, and writes 5_2_eco.odb itself.
# No wire of the release is kept. On release 1.3 that stage took about
# 30 minutes and 25 GB with 12 threads, after a global route of 15 minutes.
if {[env_var_equals FUNCTIONAL_FROM_GUIDES 1]} {
  source $::env(PLATFORM_TCL)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stem.odb
  source $::env(FLOW_SCRIPTS)/ndr_layers.tcl
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set block [ord::get_db_block]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 853 "$cleared nets to route from new guides"
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 \
      -drc_report_iter_step 5 {*}$arguments
  log_cmd write_db $::env(RESULTS_DIR)/5_2_eco.odb
  exit
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/$stem.def
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/${stem}_nets.txt]
set changed {}
foreach name [split [string trim [read $stream]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 844 "$name: not in $stem.def" }
  if {[$net getWire] ne "NULL"} { utl::error FLW 844 "$name: still routed in $stem.def" }
  dict set changed $name $net
}
close $stream

# Held nets that an earlier pass shorted against are freed: their wires go,
# and they are routed with the changed nets.
set freed 0
if {[file exists $::env(RESULTS_DIR)/${stem}_freed.txt]} {
  set stream [open $::env(RESULTS_DIR)/${stem}_freed.txt]
  foreach name [lsort -unique [split [string trim [read $stream]] \n]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { utl::error FLW 857 "$name: no wire to free in $stem.def" }
    odb::dbWire_destroy [$net getWire]
    dict set changed $name $net
    incr freed
  }
  close $stream
}
utl::info FLW 854 "$freed held nets freed to be routed again"

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# With FUNCTIONAL_NEAR_UM set, signal nets with a wire within that distance
# of the box around the changed nets' cells stay plain routed nets, so that
# the router applies every rule between them and the new wires, and they are
# spliced back with the changed nets (FUNCTIONAL_STEM_near.txt). Clock nets
# are always held.
set near {}
if {[env_var_exists_and_non_empty FUNCTIONAL_NEAR_UM] && $::env(FUNCTIONAL_NEAR_UM) > 0} {
  set margin [expr {round($::env(FUNCTIONAL_NEAR_UM) * [$block getDbUnitsPerMicron])}]
  set x1 [set y1 1e12]
  set x2 [set y2 -1e12]
  dict for {name net} $changed {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x1 [expr {min($x1, [$box xMin] - $margin)}]
      set y1 [expr {min($y1, [$box yMin] - $margin)}]
      set x2 [expr {max($x2, [$box xMax] + $margin)}]
      set y2 [expr {max($y2, [$box yMax] + $margin)}]
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getSigType] ne "SIGNAL"} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set hit 0
    $walker begin $wire
    while {!$hit && [$walker getNextPath $path]} {
      while {!$hit && [$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set hit [expr {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2}]
      }
    }
    if {$hit} { dict set near [$net getName] $net }
  }
}
set stream [open $::env(RESULTS_DIR)/${stem}_near.txt w]
if {[dict size $near]} { puts $stream [join [dict keys $near] \n] }
close $stream
utl::info FLW 863 "[dict size $near] nets near the edit left as routed nets"

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $near [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 845 "$held nets held as $shapes special shapes, [dict size $changed] nets to route"

if {[env_var_equals FUNCTIONAL_HOLD_ONLY 1]} {
  utl::info FLW 846 "FUNCTIONAL_HOLD_ONLY: stopped before routing"
  exit
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# route_layers.tcl's layer ranges; its fanout bound needs Liberty, which this
# session does not read.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)

set access {}
append_env_var access dbProcessNode -db_process_node 1
append_env_var access VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access

# The held shapes take most of the tracks in the gcells around the edit, so
# congestion is allowed here and left to the detailed router.
log_cmd global_route -allow_congestion -verbose

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 {*}$arguments

set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { utl::error FLW 847 "not routed: $unrouted" }

# A violation against a held net can't be mended here, since its wire is
# fixed. Such nets are listed for the next pass, which frees them.
set violations 0
set conflicts {}
set stream [open $::env(REPORTS_DIR)/${stem}_drc.rpt]
foreach line [split [read $stream] \n] {
  if {[string match "violation type:*" $line]} { incr violations }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && ![dict exists $changed $name]} { lappend conflicts $name }
    }
  }
}
close $stream
set conflicts [lsort -unique $conflicts]
set stream [open $::env(RESULTS_DIR)/${stem}_conflicts.txt w]
if {[llength $conflicts]} { puts $stream [join $conflicts \n] }
close $stream
utl::info FLW 855 "$violations violations left, [llength $conflicts] held nets among them: $conflicts"

log_cmd write_db $::env(RESULTS_DIR)/${stem}_routed.odb
