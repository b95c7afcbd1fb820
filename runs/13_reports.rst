===================================
Run 13 Reports: Timing, Power and IR
===================================

These are excerpts of the release run, run 13 (``make signoff`` of commit 7463aa5), from the second sign-off of
its build (SIGNOFF PASS). The timing figures come from the sign-off command's reports in
``build/signoff/auriga_ubd/timing/MODE/CORNER``, extracted, with 5% OCV, condensed by
``scripts/timing_excerpt.py`` (generated, not edited). Paths that start or end at an SRAM (``u_macro``) rest on the
typical-only fakeram views and are estimates, and so are the SRAMs' share of power and IR drop. The clock-tree
figures of run 13 are in the Run 13 record.

1 Worst Path of Each Group
==========================

.. code-block:: text

   mode   corner check  group        slack (ps)  startpoint -> endpoint
   func   SS     setup  clk_core           25.8  u_fft_engine.state[1]$_SDFFE_PP0P_ -> u_fft_engine.u_twiddle_rom.table_word[22]$_DFF_P_
   func   SS     setup  clk_half          262.1  u_lane[0].assembly[61]$_SDFFCE_PN0P_ -> u_lane[0].u_buffer.u_macro
   func   SS     setup  clk_quarter       110.5  u_fft_engine.result_valid$_SDFFE_PP0P_ -> u_classifier.peak_bin[6]$_DFFE_PP_
   func   SS     setup  hclk              241.6  hresetn -> hreadyout
   func   SS     setup  path delay        513.9  u_clkgen.rst_core$_DFF_P_ -> u_ahb_regs.u_core_reset_sync.stage_first$_DFF_P_
   func   SS     hold   clk_core           53.9  u_fft_engine.u_butterfly.u_product_real.sum_row[26]$_DFF_P_ -> u_fft_engine.u_butterfly.u_product_real.result[26]$_DFF_P_
   func   SS     hold   clk_half           59.4  u_delay_line.dl_frame[9]$_SDFFE_PP0P_ -> u_delay_line.dl_frame[8]$_SDFFE_PP0P_
   func   SS     hold   clk_quarter        54.8  u_channelizer.u_second.store_re[1][5]$_DFFE_PP_ -> u_channelizer.u_second.store_re[2][4]$_DFFE_PP_
   func   SS     hold   hclk               60.8  u_ahb_regs.u_status_crossing.u_snapshot_acknowledge_sync.stage_first$_DFF_P_ -> u_ahb_regs.u_status_crossing.u_snapshot_acknowledge_sync.q$_DFF_P_
   func   TT     setup  clk_core          161.5  rpt_ready -> u_report_link.rpt_data[54]$_SDFFE_PP0P_
   func   TT     setup  clk_half          469.3  u_lane[0].assembly[24]$_DFFE_PP_ -> u_lane[0].u_buffer.u_macro
   func   TT     setup  clk_quarter       355.2  u_fft_engine.result_valid$_SDFFE_PP0P_ -> u_classifier.peak_bin[6]$_DFFE_PP_
   func   TT     setup  hclk              337.8  hresetn -> hreadyout
   func   TT     setup  path delay        661.9  u_clkgen.rst_core$_DFF_P_ -> u_ahb_regs.u_core_reset_sync.stage_first$_DFF_P_
   func   TT     hold   clk_core           28.5  u_ddc.u_cic.g_component[1].g_part[0].g_comb[0].ring[6]$_SDFF_PP0_ -> u_ddc.u_cic.g_component[1].g_part[0].g_comb[0].ring[15]$_DFF_P_
   func   TT     hold   clk_half           35.1  u_delay_line.dl_frame[9]$_SDFFE_PP0P_ -> u_delay_line.dl_frame[8]$_SDFFE_PP0P_
   func   TT     hold   clk_quarter        29.0  u_channelizer.bin_frame[11]$_SDFFE_PP0P_ -> u_classifier.start_frame[12]$_DFFE_PP_
   func   TT     hold   hclk               36.2  u_ahb_regs.u_status_crossing.snapshot_copy[34]$_DFFE_PP_ -> u_ahb_regs.u_status_crossing.snapshot_copy[62]$_DFFE_PP_
   func   FF     setup  clk_core          223.3  rpt_ready -> u_report_link.rpt_data[54]$_SDFFE_PP0P_
   func   FF     setup  clk_half          582.3  u_lane[0].assembly[24]$_DFFE_PP_ -> u_lane[0].u_buffer.u_macro
   func   FF     setup  clk_quarter       482.4  u_fft_engine.result_valid$_SDFFE_PP0P_ -> u_classifier.peak_bin[6]$_DFFE_PP_
   func   FF     setup  hclk              395.2  hresetn -> hreadyout
   func   FF     setup  path delay        742.4  u_clkgen.rst_core$_DFF_P_ -> u_ahb_regs.u_core_reset_sync.stage_first$_DFF_P_
   func   FF     hold   clk_core            6.2  u_fft_engine.store_wdata[44]$_DFF_P_ -> u_fft_engine.u_store[0].u_store.u_macro
   func   FF     hold   clk_half           16.9  u_delay_line.ram_ce$_SDFF_PP0_ -> u_delay_line.u_ram.u_macro
   func   FF     hold   clk_quarter         1.1  u_classifier.multiplicand[37]$_SDFFE_PP0P_ -> u_classifier.multiplicand[38]$_SDFFE_PP0P_
   func   FF     hold   hclk               18.5  u_ahb_regs.reg_ch_freq[71]$_SDFFE_PN0P_ -> u_ahb_regs.reg_bin_off[6]$_SDFFE_PN0P_
   shift  SS     setup  path delay        890.0  rst_core_n -> u_clkgen.u_reset_sync.stage_first$_DFF_P_
   shift  SS     setup  scan_clk         1341.6  hresetn -> hreadyout
   shift  SS     hold   scan_clk           11.1  scan_in[3] -> u_ddc.u_channel_filter.g_lane[0].g_component[1].ring_a[268]$_SDFFE_PP0P_
   shift  TT     setup  path delay        925.7  rst_core_n -> u_clkgen.u_reset_sync.stage_first$_DFF_P_
   shift  TT     setup  scan_clk         1437.8  hresetn -> hreadyout
   shift  TT     hold   scan_clk           11.8  scan_in[12] -> u_channelizer.u_first.store_im[0][5]$_DFFE_PP_
   shift  FF     setup  path delay        944.2  rst_core_n -> u_clkgen.u_reset_sync.stage_first$_DFF_P_
   shift  FF     setup  scan_clk         1495.2  hresetn -> hreadyout
   shift  FF     hold   scan_clk            1.1  u_classifier.multiplicand[37]$_SDFFE_PP0P_ -> u_classifier.multiplicand[38]$_SDFFE_PP0P_

2 Power and IR Drop
===================

.. code-block:: text

   power, workload at TT     79.90 mW: internal 51.12, switching 15.22, leakage 1.06; clock 15.04,
                             sequential 25.47, combinational 11.17 mW
   IR drop, static           VDD 0.646 % (4.52 mV), from the sign-off command's ir check
   slew                      0 pins over at any corner; worst 0.3028 ns at SS (limit 0.32)
   clock-pin slew at TT      52.5 ps worst (limit 60), u_classifier.high_data[92]$_DFFE_PP_/CLK
   clk_core port registers   9.5 ps from their mean at SS (limit 50 ps in the sign-off command)
