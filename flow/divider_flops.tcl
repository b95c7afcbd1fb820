# ----------------------------------------------------------------------------
# divider_flops.tcl
# Divider flops rebuilt with a true output
# ----------------------------------------------------------------------------

# Synthesis maps each divider flop to a QN-only cell. Where it then puts an
# inverter between QN and the clock multiplexer, the flop is rebuilt as
# DFFHQx4, whose Q drives the multiplexer directly, and the inverter is
# turned round to give the complement to the divider logic; the flop keeps
# the value it stored, so the register is unchanged. Where the multiplexer
# is an inverting gate that reads QN, the flop only takes the strongest QN
# cell. Either way no inverter stands in the clock path. The flops have no
# scan twin in this use and stay off the chains, since their outputs are
# clocks.
set block  [ord::get_db_block]
set db     [ord::get_db]
set q_flop [$db findMaster DFFHQx4_ASAP7_75t_SL]

proc reconnect {iterm net} {
  set frozen [$net isDoNotTouch]
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_frozen [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_frozen
  }
  $iterm connect $net
  $net setDoNotTouch $frozen
}

foreach {divided flop_name} {half u_clkgen.half$_DFF_P_ quarter u_clkgen.quarter$_DFF_P_} {
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL"} { utl::error FLW 951 "no divider flop $flop_name" }
  set complement [[$flop findITerm QN] getNet]

  # inverter between QN and the multiplexer
  set mux [[[$block findNet u_clkgen.clk_${divided}_muxed] getFirstOutput] getInst]
  set inverter ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set candidate [$driver getInst]
    if {[string match INV* [[$candidate getMaster] getName]] &&
        [[$candidate findITerm A] getNet] eq $complement} {
      set inverter $candidate
    }
  }
  if {$inverter eq ""} {
    set reads_complement 0
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $complement} { set reads_complement 1 }
    }
    if {!$reads_complement} { utl::error FLW 952 "[$mux getName] reads neither QN of $flop_name nor its inverse" }
    $flop swapMaster [$db findMaster DFFHQNx3_ASAP7_75t_SL]
    utl::info FLW 955 "$flop_name now DFFHQNx3, QN straight to [$mux getName] ([[$mux getMaster] getName])"
    continue
  }
  set true_net [[$inverter findITerm Y] getNet]

  # a scan flop leaves its chain closed behind it
  set scan_in [$flop findITerm SI]
  if {$scan_in ne "NULL"} {
    foreach load [$complement getITerms] {
      if {[[$load getMTerm] getName] eq "SI" && $load ne $scan_in} {
        reconnect $load [$scan_in getNet]
        utl::info FLW 953 "[[$load getInst] getName] SI taken from [[$scan_in getNet] getName]"
      }
    }
  }

  set data  [[$flop findITerm D] getNet]
  set clock [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  set frozen_nets {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend frozen_nets $net
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $flop
  set flop [odb::dbInst_create $block $q_flop $flop_name]
  [$flop findITerm D] connect $data
  if {$clock ne "NULL"} { [$flop findITerm CLK] connect $clock }
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED

  reconnect [$inverter findITerm A] $true_net
  reconnect [$inverter findITerm Y] $complement
  reconnect [$flop findITerm Q] $true_net
  foreach net $frozen_nets { $net setDoNotTouch 1 }
  utl::info FLW 954 "$flop_name rebuilt as DFFHQx4, Q on [$true_net getName] to [$mux getName]"
}
