=============================================
Run 07 Reports: Clock Trees, Timing and Power
=============================================

These are excerpts of the release run, run 07 (``make signoff`` of commit 1b047e3). The clock-tree figures come
from the project's clock-tree check (``make check-clock-tree``) on the final database with wires extracted, one
corner loaded at a time. The timing figures come from the sign-off command's reports in
``build/signoff/auriga_ubd/timing/MODE/CORNER``, extracted, with 5% OCV, condensed by
``scripts/timing_excerpt.py``. Paths that start or end at an SRAM (``u_macro``) rest on the typical-only fakeram
views and are estimates, and so are the SRAMs' share of power and IR drop.

1 Clock Trees
=============

The table lists each synchronous domain after routing. Insertion is the latest sink's arrival from the clock
port, divider included.

=========== ====== ========= ========= ========= ========= ========= =========
Domain      Sinks  Mean SS   Latest SS Skew SS   Mean FF   Latest FF Skew FF
=========== ====== ========= ========= ========= ========= ========= =========
clk_core    16,164 439.6     485.1     76.3      289.2     335.7     68.2
clk_half    232    401.3     476.5     81.7      257.4     330.4     79.0
clk_quarter 5,561  439.0     511.9     94.1      294.2     369.7     96.3
hclk        599    147.9     155.1     13.4      93.7      101.1     13.7
=========== ====== ========= ========= ========= ========= ========= =========

All figures are in ps. The common window over clk_core, clk_half and clk_quarter is 117.1 ps at SS (394.8 to
511.9) and 118.3 ps at FF (251.4 to 369.7), against 80. The 98 clk_core port registers lie 15.4 ps (SS) and
13.6 ps (FF) from their mean, against 25. The SRAM clock pins arrive at 453.5 to 465.8 ps (FF stores) and 404.0
to 476.5 ps (delay line and burst buffers) at SS. The latest sink of each domain at SS is reached through the
stages below.

.. code-block:: text

   clk_core:    pin buffer 26.4, trunk and core multiplexer 70.3, core buffer 22.8, balance chain 107.0,
                root and five H-tree levels 165.2, leaf 93.4                            -> 485.1
   clk_half:    pin buffer 26.4, trunk and core multiplexer 70.3, divider flop 70.3, multiplexer 74.6,
                buffer 68.7, root and level 50.3, burst buffer clock copy 115.8          -> 476.5
   clk_quarter: pin buffer 26.4, trunk and core multiplexer 70.3, divider flop 67.8, multiplexer 40.4,
                buffer 35.0, root and four H-tree levels 152.7, leaf 119.0              -> 511.9

In shift mode the sign-off command reads scan_clk's mean arrival at the registers as 620.8 ps at SS and 366.0 ps
at FF.

2 Timing
========

The worst path of each path group in each mode and corner follows, slack in ps.

.. code-block:: text

   mode   corner check  group        slack (ps)  startpoint -> endpoint
   func   SS     setup  clk_core          -27.1  u_fft_engine.state[2]$_SDFFE_PP0P_ -> u_fft_engine.u_twiddle_rom.table_word[16]$_DFF_P_
   func   SS     setup  clk_half           67.8  u_lane[1].assembly[55]$_SDFFCE_PN0P_ -> u_lane[1].u_buffer.u_macro
   func   SS     setup  clk_quarter       104.7  u_fft_engine.result_valid$_SDFFE_PP0P_ -> u_classifier.peak_bin[6]$_DFFE_PP_
   func   SS     setup  hclk              354.3  hresetn -> hreadyout
   func   SS     setup  path delay        443.2  u_clkgen.rst_core$_DFF_P_ -> u_ahb_regs.u_core_reset_sync.stage_first$_DFF_P_
   func   SS     hold   clk_core           34.2  fe_valid -> u_fe_port.port_valid$_SDFF_PP0_
   func   SS     hold   clk_half           53.6  u_delay_line.ram_wdata[0]$_DFFE_PP_ -> u_delay_line.pair_low[22]$_DFFE_PP_
   func   SS     hold   clk_quarter        43.5  u_classifier.u_interpolator.current_t2[1][8]$_DFF_P_ -> u_classifier.u_interpolator.current_t2[1][6]$_DF
   func   SS     hold   hclk               37.1  hsel -> u_ahb_regs.write_pending$_SDFFE_PN0N_
   func   TT     setup  clk_core          156.1  rpt_ready -> u_report_link.rpt_data[27]$_SDFFE_PP0P_
   func   TT     setup  clk_half          346.2  u_lane[1].assembly[61]$_SDFFCE_PN0P_ -> u_lane[1].u_buffer.u_macro
   func   TT     setup  clk_quarter       354.5  u_fft_engine.result_valid$_SDFFE_PP0P_ -> u_classifier.peak_bin[6]$_DFFE_PP_
   func   TT     setup  hclk              429.7  hresetn -> hreadyout
   func   TT     setup  path delay        601.8  u_clkgen.rst_core$_DFF_P_ -> u_ahb_regs.u_core_reset_sync.stage_first$_DFF_P_
   func   TT     hold   clk_core           15.5  fe_valid -> u_fe_port.port_valid$_SDFF_PP0_
   func   TT     hold   clk_half           29.0  u_delay_line.ram_wdata[38]$_DFFE_PP_ -> u_delay_line.u_ram.u_macro
   func   TT     hold   clk_quarter        20.7  u_classifier.u_interpolator.current_t2[1][8]$_DFF_P_ -> u_classifier.u_interpolator.current_t2[1][6]$_DF
   func   TT     hold   hclk               19.9  hwdata[9] -> u_ahb_regs.reg_bin_on[9]$_SDFFE_PN0P_
   func   FF     setup  clk_core          217.1  rpt_ready -> u_report_link.rpt_data[27]$_SDFFE_PP0P_
   func   FF     setup  clk_half          498.3  u_lane[1].assembly[61]$_SDFFCE_PN0P_ -> u_lane[1].u_buffer.u_macro
   func   FF     setup  clk_quarter       470.1  u_report_link.push_full$_SDFFE_PP0P_ -> u_classifier.report_data[7]$_DFFE_PP_
   func   FF     setup  hclk              472.1  hresetn -> hreadyout
   func   FF     setup  path delay        687.5  u_clkgen.rst_core$_DFF_P_ -> u_ahb_regs.u_core_reset_sync.stage_first$_DFF_P_
   func   FF     hold   clk_core            1.7  u_ddc.u_channel_filter.g_lane[0].g_component[0].ring_a[157]$_SDFFE_PP0P_ -> u_ddc.u_channel_filter.g_lan
   func   FF     hold   clk_half            2.6  u_delay_line.ram_wdata[38]$_DFFE_PP_ -> u_delay_line.u_ram.u_macro
   func   FF     hold   clk_quarter         3.3  u_channel_monitor.serve_re[1][8]$_DFFE_PP_ -> u_channel_monitor.serve_re[4][9]$_DFFE_PP_
   func   FF     hold   hclk                7.8  hwdata[9] -> u_ahb_regs.reg_bin_on[9]$_SDFFE_PN0P_
   shift  SS     setup  scan_clk         1454.3  hresetn -> hreadyout
   shift  SS     hold   scan_clk          -76.8  scan_in[11] -> u_ahb_regs.reg_ch_freq[13]$_SDFFE_PN0P_
   shift  TT     setup  scan_clk         1529.7  hresetn -> hreadyout
   shift  TT     hold   scan_clk          -30.5  rst_core_n -> u_clkgen.u_reset_sync.stage_first$_DFF_P_
   shift  FF     setup  scan_clk         1572.1  hresetn -> hreadyout
   shift  FF     hold   scan_clk          -63.6  u_ahb_regs.reg_ch_thresh[72]$_SDFFE_PN1P_ -> u_ahb_regs.u_config_shadow.cfg_ch_thresh[72]$_SDFFE_PP1P_

The functional miss at SS is the twiddle ROM's decode ahead of its output register. The shift-mode misses are
hold: scan_in[11] into chain 11's first flop, rst_core_n into the reset synchronizer's first stage, and
hclk-to-clk_core register pairs whose hclk side arrives early at FF. The six endpoints that miss setup in func mode are inside the engine, so every path from or to a port meets its
budget in func mode at every corner. The sign-off command reads 60.8 ps of skew among the port registers of
each clock, within its bound.

3 Power and IR Drop
===================

Power over the workload run is 79.8 mW at TT: 51.0 mW internal, 15.2 mW switching and 1.1 mW leakage, of which
15.0 mW is in the clock network and 28.2 mW in the SRAMs (estimate, from the specification's 1.5 and 2.5 mW per
macro). Static IR drop is 0.74% (5.1 mV) with ideal supplies on the 32 M6 pin shapes of each rail, against 3%.
