# ----------------------------------------------------------------------------
# extra_stages.tcl
# Write-back delay that check_engine_depth.tcl must report
# ----------------------------------------------------------------------------

set db     [ord::get_db]
set block  [ord::get_db_block]
set master [$db findMaster DFFHQNx1_ASAP7_75t_R]

# three flops put in front of one write data bit of store 2
foreach inst [$block getInsts] {
  if {[regexp {^u_fft_engine\.u_store\\?\[2\\?\]\.} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set store $inst
  }
}
set pin  [$store findITerm {wd_in[5]}]
set net  [$pin getNet]
set clock [[$store findITerm clk] getNet]
$pin disconnect
for {set stage 0} {$stage < 3} {incr stage} {
  set flop [odb::dbInst_create $block $master extra_stage_$stage]
  [$flop findITerm D] connect $net
  [$flop findITerm CLK] connect $clock
  set net [odb::dbNet_create $block extra_stage_net_$stage]
  [$flop findITerm QN] connect $net
}
$pin connect $net
