# ----------------------------------------------------------------------------
# check_engine_depth.tcl
# Register stages from FFT store read to write-back
# ----------------------------------------------------------------------------

# Run by 'make check-engine-depth' on the database in DATABASE. CHECK_EDIT
# names an optional Tcl file applied to the database first, for the cases in
# tests/cases/engine_depth.

set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "pass  $message"
}

proc note {message} {
  puts "      $message"
}

proc finish {} {
  global failures
  if {$failures} {
    puts "ENGINE DEPTH CHECK FAILED: $failures"
    exit 1
  }
  puts "ENGINE DEPTH CHECK PASSED"
  exit 0
}

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  fail "no readable database in DATABASE"
  finish
}

read_db $::env(DATABASE)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set started [clock milliseconds]
puts "database  $::env(DATABASE)"

# The macro's own read register is one cycle of the figure: the read
# address is taken on one edge, and the write data N registers later is
# taken on the edge N + 1 cycles after it.
set cycle_limit 9
set stage_limit 24

# ----------------------------------------------------------------------------
# FFT stores
# ----------------------------------------------------------------------------

# The delay line uses the same macro and is told apart by its path.
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {[regexp {(^|\.)u_fft_engine\.} [$inst getName]]} {
    lappend stores $inst
  } else {
    note "[$inst getName] is outside the engine and left out"
  }
}
set stores [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stores]
if {[llength $stores] != 4} {
  fail "[llength $stores] fakeram_256x64 stores in the engine, expected 4"
  finish
}
set index 0
foreach inst $stores {
  set store_index([$inst getId]) $index
  note "store $index  [$inst getName]"
  incr index
}

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

# A register is any standard cell with a clock pin. Only its D pin carries
# functional data: SI and SE are the scan path, used in shift mode only.
proc kind {master} {
  global kinds
  set name [$master getName]
  if {![info exists kinds($name)]} {
    if {[$master isBlock]} {
      set kinds($name) macro
    } else {
      set kinds($name) logic
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
          set kinds($name) register
        }
      }
    }
  }
  return $kinds($name)
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Cone of the write data
# ----------------------------------------------------------------------------

# Every net that reaches a store's write data, through logic and through
# register D pins. The forward walk keeps to this cone.
set queue {}
set write_pins 0
foreach inst $stores {
  foreach iterm [$inst getITerms] {
    if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      continue
    }
    incr write_pins
    if {![info exists cone([$net getId])]} {
      set cone([$net getId]) 1
      lappend queue $net
    }
  }
}
while {[llength $queue]} {
  set next {}
  foreach net $queue {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      switch [kind [$inst getMaster]] {
        macro    { set fanin {} }
        register {
          set data [$inst findITerm D]
          set fanin [expr {$data eq "NULL" || [$data getNet] eq "NULL" ? {} : [list [$data getNet]]}]
        }
        default  { set fanin [input_nets $inst] }
      }
      foreach input $fanin {
        if {![info exists cone([$input getId])]} {
          set cone([$input getId]) 1
          lappend next $input
        }
      }
    }
  }
  set queue $next
}
note "$write_pins write data pins, [array size cone] nets in their cone"

# ----------------------------------------------------------------------------
# Register graph
# ----------------------------------------------------------------------------

# Logic fan-out of a set of nets inside the cone: the registers whose D pin
# it reaches and the write data pins it reaches. A register's path back to
# its own D pin is its load enable, which holds data and adds no stage.
proc fanout {nets self} {
  global cone store_index
  set registers {}
  set writes {}
  array set seen {}
  set queue $nets
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      if {[info exists seen([$net getId])] || ![info exists cone([$net getId])]} continue
      set seen([$net getId]) 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        switch [kind [$inst getMaster]] {
          macro {
            if {[info exists store_index([$inst getId])] && [string match wd_in* $pin]} {
              lappend writes [list $store_index([$inst getId]) $pin]
            }
          }
          register {
            if {$pin eq "D" && $inst ne $self} { lappend registers $inst }
          }
          default {
            lappend next {*}[output_nets $inst]
          }
        }
      }
    }
    set queue $next
  }
  list [lsort -unique $registers] [lsort -unique $writes]
}

proc successors {inst} {
  global successor
  set id [$inst getId]
  if {![info exists successor($id)]} {
    set successor($id) [fanout [output_nets $inst] $inst]
  }
  return $successor($id)
}

# ----------------------------------------------------------------------------
# Stages from each store's read data
# ----------------------------------------------------------------------------

# Breadth first by register count, each register taken once per count, until
# every write data pin has been reached. A pin's figure is its first arrival,
# the operand path: the later arrivals come round through the engine's
# control and the classifier, whose loops have no bound.
set arrivals {}
set on_path {}
array set groups {}
foreach inst $stores {
  set source $store_index([$inst getId])
  set read_nets {}
  foreach iterm [$inst getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend read_nets [$iterm getNet]
    }
  }
  if {![llength $read_nets]} {
    fail "store $source has no read data connected"
    continue
  }

  array unset first
  array unset levels
  lassign [fanout $read_nets NULL] level writes
  foreach write $writes { set first($write) 0 }
  set stage 0
  while {[llength $level] && $stage < $stage_limit && [array size first] < $write_pins} {
    incr stage
    set levels($stage) $level
    set next {}
    foreach register $level {
      lassign [successors $register] registers writes
      lappend next {*}$registers
      foreach write $writes {
        if {![info exists first($write)]} { set first($write) $stage }
      }
    }
    set level [lsort -unique $next]
  }

  # registers on a first-arrival path, found back from the last stage
  set needed {}
  for {set depth $stage} {$depth >= 1} {incr depth -1} {
    set marked {}
    foreach register $levels($depth) {
      lassign [successors $register] registers writes
      set keep 0
      foreach write $writes {
        if {$first($write) == $depth} { set keep 1 }
      }
      foreach later $registers {
        if {[dict exists $needed $later]} { set keep 1 }
      }
      if {$keep} {
        dict set marked $register 1
        dict set on_path [$register getId] $register
        regsub -all {\\?\[[0-9]+\\?\]|\$_[A-Z_]+_$|_reg$} [$register getName] {} stem
        dict set groups($depth) [$register getId] $stem
      }
    }
    set needed $marked
  }

  set counts {}
  foreach write [array names first] {
    dict incr counts $first($write)
    lappend arrivals $first($write)
  }
  foreach depth [lsort -integer [dict keys $counts]] {
    set count [dict get $counts $depth]
    note "store $source read data first reaches $count write data [expr {$count == 1 ? {pin} : {pins}}] through $depth registers"
  }
  # A pin still unreached when the walk ran out of stages may lie further.
  set missing [expr {$write_pins - [array size first]}]
  if {![array size first]} {
    fail "store $source read data reaches no write data pin"
  } elseif {$missing && [llength $level]} {
    fail "store $source read data has not reached $missing write data pins within $stage_limit registers"
  } elseif {$missing} {
    note "store $source read data has no path to $missing write data pins"
  }
}

# The registers of each stage, by name with the bit indices removed
foreach depth [lsort -integer [array names groups]] {
  set tally {}
  foreach stem [dict values $groups($depth)] { dict incr tally $stem }
  set names {}
  foreach {stem count} [lsort -stride 2 -index 1 -integer -decreasing $tally] {
    lappend names "$stem ($count)"
  }
  set more [expr {[llength $names] > 4 ? ", [expr {[llength $names] - 4}] more" : ""}]
  note "stage $depth: [join [lrange $names 0 3] {, }]$more"
}

# ----------------------------------------------------------------------------
# Clock of the registers on the paths
# ----------------------------------------------------------------------------

# Traced back through logic to the ports and register outputs that drive it.
proc clock_root {net} {
  global root
  set id [$net getId]
  if {[info exists root($id)]} { return $root($id) }
  set root($id) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend sources "port [$bterm getName]" }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[kind [$inst getMaster]] ne "logic"} {
      lappend sources "register [$inst getName]"
      continue
    }
    foreach input [input_nets $inst] { lappend sources {*}[clock_root $input] }
  }
  set root($id) [lsort -unique $sources]
}

set clocks {}
dict for {id register} $on_path {
  set clock [$register findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    dict lappend clocks unclocked [$register getName]
    continue
  }
  set sources [clock_root [$clock getNet]]
  if {"port clk_core" in $sources && ![llength [lsearch -all -glob $sources register*]]} {
    dict lappend clocks clk_core [$register getName]
  } else {
    dict lappend clocks [join $sources {, }] [$register getName]
  }
}
dict for {clock registers} $clocks {
  note "[llength $registers] registers on the paths clocked from $clock"
  if {$clock ne "clk_core"} {
    fail "[llength $registers] registers on the paths are not on clk_core, for example [lindex $registers 0]"
  }
}

# ----------------------------------------------------------------------------
# Limit
# ----------------------------------------------------------------------------

if {[llength $arrivals]} {
  set shortest [tcl::mathfunc::min {*}$arrivals]
  set longest  [tcl::mathfunc::max {*}$arrivals]
  set text [format "read to write-back %d to %d registers, %d to %d clk_core cycles, limit %d cycles" \
    $shortest $longest [expr {$shortest + 1}] [expr {$longest + 1}] $cycle_limit]
  if {$longest + 1 <= $cycle_limit} { pass $text } else { fail $text }
  if {$shortest != $longest} {
    note "the stage count differs between write data pins"
  }
}
note [format "walked in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
finish
