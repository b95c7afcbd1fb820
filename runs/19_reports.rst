===================================
Run 19 Reports: Timing, Power and IR
===================================

These are excerpts of the release run of release 1.2, run 19 (``make signoff`` of commit d4f8a16, SIGNOFF PASS).
The timing figures come from the sign-off command's reports in ``build/signoff/auriga_ubd/timing/MODE/CORNER``,
extracted, with 5% OCV, condensed by ``scripts/timing_excerpt.py`` (generated, not edited). Paths that start or
end at an SRAM (``u_macro``) rest on the typical-only fakeram views and are estimates, and so are the SRAMs' share
of power and IR drop. The clock-tree figures and the clock power by part are in the Run 19 record.

1 Worst Path of Each Group
==========================

.. code-block:: text

   mode   corner check  group        slack (ps)  startpoint -> endpoint
   func   SS     setup  clk_core           16.4  rpt_ready -> u_report_link.rpt_data[51]$_SDFFE_PP0P_
   func   SS     setup  clk_half          159.3  u_lane[0].port_address[5]$_SDFFE_PP0P_ -> u_lane[0].u_buffer.u_macro
   func   SS     setup  clk_quarter       143.2  u_fe_port.hold_toggle$_SDFFE_PP0P_ -> u_fe_port.wb_q[3]$_SDFFE_PP0P_
   func   SS     setup  hclk              122.2  hresetn -> hreadyout
   func   SS     setup  path delay        389.3  u_clkgen.rst_core$_DFF_P_ -> u_ahb_regs.u_core_reset_sync.stage_first$_DFF_P_
   func   SS     hold   clk_core           51.4  u_fft_engine.tag_pipe[1][8]$_SDFF_PP0_ -> u_fft_engine.tag_pipe[2][8]$_SDFF_PP0_
   func   SS     hold   clk_half           60.3  u_delay_line.dl_frame[2]$_SDFFE_PP0P_ -> u_delay_line.dl_frame[1]$_SDFFE_PP0P_
   func   SS     hold   clk_quarter        54.8  u_channel_monitor.serve_re[6][4]$_DFFE_PP_ -> u_bin_stream.stage_bin[0][1]$_DFF_P_
   func   SS     hold   hclk               62.2  u_ahb_regs.u_core_reset_sync.stage_first$_DFF_P_ -> u_ahb_regs.u_core_reset_sync.q$_DFF_P_
   func   TT     setup  clk_core          143.7  rpt_ready -> u_report_link.rpt_data[51]$_SDFFE_PP0P_
   func   TT     setup  clk_half          401.8  u_lane[0].port_address[5]$_SDFFE_PP0P_ -> u_lane[0].u_buffer.u_macro
   func   TT     setup  clk_quarter       367.5  u_fft_engine.result_valid$_SDFFE_PP0P_ -> u_classifier.start_frame[13]$_DFFE_PP_
   func   TT     setup  hclk              276.4  hresetn -> hreadyout
   func   TT     setup  path delay        553.3  u_clkgen.rst_core$_DFF_P_ -> u_ahb_regs.u_core_reset_sync.stage_first$_DFF_P_
   func   TT     hold   clk_core           24.0  u_fft_engine.tag_pipe[1][8]$_SDFF_PP0_ -> u_fft_engine.tag_pipe[2][8]$_SDFF_PP0_
   func   TT     hold   clk_half           34.3  u_delay_line.ram_wdata[47]$_DFFE_PP_ -> u_delay_line.u_ram.u_macro
   func   TT     hold   clk_quarter        28.7  u_classifier.accumulator[40]$_SDFFE_PP0P_ -> u_classifier.accumulator[39]$_SDFFE_PP0P_
   func   TT     hold   hclk               36.5  u_ahb_regs.u_status_crossing.snapshot_copy[45]$_DFFE_PP_ -> u_ahb_regs.u_status_crossing.snapshot_copy[44]$_DFFE_PP_
   func   FF     setup  clk_core          204.7  rpt_ready -> u_report_link.rpt_data[51]$_SDFFE_PP0P_
   func   FF     setup  clk_half          535.3  u_lane[0].port_address[5]$_SDFFE_PP0P_ -> u_lane[0].u_buffer.u_macro
   func   FF     setup  clk_quarter       476.3  u_fft_engine.result_valid$_SDFFE_PP0P_ -> u_classifier.start_frame[13]$_DFFE_PP_
   func   FF     setup  hclk              365.6  hresetn -> hreadyout
   func   FF     setup  path delay        642.9  u_clkgen.rst_core$_DFF_P_ -> u_ahb_regs.u_core_reset_sync.stage_first$_DFF_P_
   func   FF     hold   clk_core            7.5  u_fft_engine.tag_pipe[1][8]$_SDFF_PP0_ -> u_fft_engine.tag_pipe[2][8]$_SDFF_PP0_
   func   FF     hold   clk_half            9.8  u_delay_line.ram_wdata[47]$_DFFE_PP_ -> u_delay_line.u_ram.u_macro
   func   FF     hold   clk_quarter         7.8  u_bin_stream.stage_power[0][15]$_DFF_P_ -> u_bin_stream.stage_power[1][15]$_DFF_P_
   func   FF     hold   hclk               20.1  u_ahb_regs.u_status_crossing.snapshot_copy[45]$_DFFE_PP_ -> u_ahb_regs.u_status_crossing.snapshot_copy[44]$_DFFE_PP_
   shift  SS     setup  path delay        884.0  rst_core_n -> u_clkgen.u_reset_sync.stage_first$_DFF_P_
   shift  SS     setup  scan_clk         1222.2  hresetn -> hreadyout
   shift  SS     hold   scan_clk           11.0  scan_in[0] -> u_ddc.u_cic.g_component[1].g_part[1].g_comb[3].result[7]$_DFF_P_
   shift  TT     setup  path delay        922.7  rst_core_n -> u_clkgen.u_reset_sync.stage_first$_DFF_P_
   shift  TT     setup  scan_clk         1376.4  hresetn -> hreadyout
   shift  TT     hold   scan_clk           11.6  scan_in[0] -> u_ddc.u_cic.g_component[1].g_part[1].g_comb[3].result[7]$_DFF_P_
   shift  FF     setup  path delay        941.9  rst_core_n -> u_clkgen.u_reset_sync.stage_first$_DFF_P_
   shift  FF     setup  scan_clk         1465.6  hresetn -> hreadyout
   shift  FF     hold   scan_clk            4.7  scan_in[5] -> u_ddc.distance_start[7]$_DFF_P_

2 Power and IR Drop
===================

.. code-block:: text

   power, workload at TT     85.15 mW: internal 55.66, switching 15.90, leakage 1.08; clock 20.02,
                             sequential 25.62, combinational 11.28, SRAM estimate 28.23 mW
   IR drop, static           VSS 0.697 % (4.88 mV), VDD 0.633 % (4.43 mV), from the M7 supply pins
   slew                      0 pins over at any corner; worst 0.281 ns at SS (limit 0.32)
   clock-pin slew at TT      23.8 ps worst (limit 60), u_ahb_regs.u_config_shadow.cfg_bin_off[11]$_SDFFE_PP0P_/CLK
   clk_core port registers   20.7 ps from their mean at SS (limit 50 ps in the sign-off command), 120 registers
