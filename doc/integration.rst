======================
Auriga-UBD Integration
======================

1 Design
========

Auriga-UBD is a flat ASAP7 hard block of 293.706 x 174.960 um that finds and classifies the SC-QAM bursts of one
upstream RF port. The SoC carries two instances, one for each port. The instances share no signal, so each is
integrated on its own with its own front end, recorder, report consumer, AHB-Lite master and scan controller.
The block runs clk_core at 1.0 GHz, generates clk_half and clk_quarter inside, and takes hclk (200 MHz) and
scan_clk (100 MHz) as further clock inputs. Its ports and registers are specified in the Auriga-UBD Interface.

Every figure in this document names the run that made it. The views and figures come from run 05 (the first full
pass to GDS), which is not signed off, and are to be replaced by those of the release run. Its open misses are
listed in Run 05: First Full Pass to GDS.

2 Hand-off Views
================

``make handoff RUN=<run>`` writes the views below from the final database of a flow run into
``build/handoff/<run>/``. Each Liberty view is written in a session with only its own corner loaded, and each is
read back once by the tool that will use it. The target fails if a view is missing or empty or a read-back fails.
The table lists the views and their sizes for the run 05 database.

========================== ============================================================ ===========
File                       Contents                                                     Size (run 05)
========================== ============================================================ ===========
``auriga_ubd.gds``         Layout, a copy of the flow's final GDS                       203.0 MB
``auriga_ubd.lef``         Abstract with pins, supply pins and blockages                40.1 kB
``auriga_ubd_ss.lib``      Timing model at SS (0.63 V), functional mode                 197.2 kB
``auriga_ubd_tt.lib``      Timing model at TT (0.70 V)                                  196.7 kB
``auriga_ubd_ff.lib``      Timing model at FF (0.77 V)                                  196.5 kB
``auriga_ubd.v``           Final netlist without supplies, fill, taps and decaps        20.0 MB
``auriga_ubd_pwr.v``       Final netlist with VDD and VSS on every cell, for LVS        37.3 MB
``auriga_ubd.spef``        Extracted parasitics, one file for every corner              245.9 MB
``auriga_ubd_func.sdc``    Functional-mode constraints as the routed block reads them   96.1 kB
``auriga_ubd_shift.sdc``   Scan-shift constraints as the routed block reads them        115.7 kB
``pin_table.rst``          Pin positions of section 3                                   7.9 kB
========================== ============================================================ ===========

The platform has one set of extraction rules with no corner of its own, so one SPEF serves SS, TT and FF. The
SDC views are written after the constraints have been read against the built trees with the extracted wires, so
each port budget refers to one named register (``-reference_pin``) and the clocks are propagated. The Liberty
views are written from the functional constraints without their driving cells, because the model would
otherwise count the clock port's driver into every arc and the SoC would count it again. The models carry no
derate (on the run 05 database a TT model written without the SDC's derates was identical), so the SoC's own OCV
applies to them as to any cell. The Liberty views describe the functional mode only, and scan shift is timed from
the netlist with the shift-mode SDC.

The read-back of the run 05 views gave the results below.

=================================== =============================================================================
Read-back                           Result (run 05)
=================================== =============================================================================
LEF and Liberty in OpenROAD, under  238 signal pins and the VDD and VSS pins (32 shapes each) in the LEF, each
a top with one instance             signal pin with the same direction in all three models, setup, hold,
                                    clock-to-output and clock-tree arcs at every corner
Clock-to-output through the models  clk_core to ``bp_valid`` 895.1, 679.6 and 557.4 ps at SS, TT and FF, and
                                    hclk to ``hrdata[0]`` 907.1, 640.4 and 490.6 ps
Netlist and SPEF in OpenROAD        155,883 instances and 238 ports, all nets annotated except 92 drivers that
                                    have no load (tie outputs, clock-tree dummy loads, unused SRAM outputs)
Both SDC views on that netlist      No warning, clocks clk_core, clk_half, clk_quarter and hclk in func and
                                    scan_clk in shift
Netlist with supplies in Yosys      347,830 cells, every one on VDD and VSS
GDS in KLayout                      One top cell ``auriga_ubd`` of 293.706 x 174.960 um, equal to the LEF, with
                                    the SRAM cells empty (section 8)
=================================== =============================================================================

3 Outline and Pins
==================

The block is a rectangle of 293.706 x 174.960 um with the core inset by 2.16 um on every side. The abstract
blocks M1 to M7 over the whole outline, because the block has wires on every layer up to M7, so the SoC can
route over the block only on M8 and M9. Pins sit on three edges and none on the south edge. The tables below are
generated by ``scripts/pin_table.tcl`` from the run 05 database (``make handoff`` writes them beside the views),
with positions in um from the south-west corner of the unrotated block.

The 27 pins of the west edge are on M4, in order of y (um).

================ ========= ================ ========= ================ ========= ================ =========
Pin              y         Pin              y         Pin              y         Pin              y
================ ========= ================ ========= ================ ========= ================ =========
``fe_i[10]``        26.076 ``fe_i[9]``         26.268 ``fe_i[7]``         26.460 ``fe_q[3]``         27.036
``fe_q[0]``         27.228 ``fe_q[4]``         27.420 ``fe_i[6]``         27.612 ``fe_i[8]``         27.804
``fe_q[8]``         28.188 ``fe_i[4]``         28.380 ``fe_q[2]``         28.572 ``fe_q[1]``         28.764
``fe_i[5]``         28.956 ``fe_q[10]``        29.148 ``fe_q[6]``         29.340 ``fe_i[11]``        29.532
``fe_i[3]``         29.724 ``fe_q[9]``         29.916 ``fe_i[2]``         30.108 ``fe_i[1]``         30.300
``fe_q[11]``        30.492 ``fe_i[0]``         30.684 ``fe_q[5]``         30.876 ``fe_q[7]``         31.068
``fe_valid``        89.436 ``clk_core``        91.740 ``rst_core_n``      91.932
================ ========= ================ ========= ================ ========= ================ =========

The 123 pins of the north edge are on M5, in order of x (um).

================ ========= ================ ========= ================ ========= ================ =========
Pin              x         Pin              x         Pin              x         Pin              x
================ ========= ================ ========= ================ ========= ================ =========
``haddr[11]``       30.108 ``haddr[3]``        30.300 ``haddr[10]``       30.492 ``haddr[5]``        30.684
``haddr[2]``        30.876 ``haddr[4]``        31.068 ``haddr[0]``        31.260 ``haddr[1]``        31.452
``haddr[7]``        31.644 ``haddr[8]``        31.836 ``haddr[9]``        32.028 ``hrdata[0]``       32.220
``hrdata[10]``      32.412 ``hrdata[11]``      32.604 ``hrdata[12]``      32.796 ``hrdata[13]``      32.988
``hrdata[14]``      33.180 ``hrdata[15]``      33.372 ``hrdata[25]``      33.564 ``hrdata[16]``      33.756
``hrdata[17]``      33.948 ``hwdata[6]``       34.140 ``hrdata[18]``      34.332 ``hwdata[4]``       34.524
``hwdata[5]``       34.716 ``hwdata[14]``      34.908 ``hrdata[19]``      35.100 ``hrdata[1]``       35.292
``hrdata[20]``      35.484 ``hrdata[21]``      35.676 ``hrdata[22]``      35.868 ``hrdata[23]``      36.060
``hrdata[24]``      36.252 ``hrdata[26]``      36.444 ``hrdata[27]``      36.636 ``hrdata[28]``      36.828
``hrdata[29]``      37.020 ``hrdata[2]``       37.212 ``hrdata[30]``      37.404 ``hrdata[31]``      37.596
``hrdata[3]``       37.788 ``hrdata[4]``       37.980 ``hrdata[5]``       38.172 ``hrdata[6]``       38.364
``hrdata[7]``       38.556 ``scan_out[12]``    38.748 ``hrdata[8]``       38.940 ``hrdata[9]``       39.132
``hready``          39.324 ``hreadyout``       39.516 ``hresetn``         39.708 ``hresp``           39.900
``hsel``            40.092 ``hsize[0]``        40.284 ``hsize[1]``        40.476 ``hsize[2]``        40.668
``htrans[1]``       40.860 ``hwdata[0]``       41.052 ``hwdata[10]``      41.244 ``hwdata[11]``      41.436
``hwdata[12]``      41.628 ``hwdata[13]``      41.820 ``hwdata[15]``      42.012 ``hwdata[16]``      42.204
``hwdata[17]``      42.396 ``hwdata[18]``      42.588 ``hwdata[19]``      42.780 ``scan_in[11]``     42.972
``hwdata[1]``       43.164 ``hwdata[20]``      43.356 ``hwdata[21]``      43.548 ``hwdata[22]``      43.740
``hwdata[23]``      43.932 ``hwdata[24]``      44.124 ``hwdata[25]``      44.316 ``hwdata[26]``      44.508
``hwdata[27]``      44.700 ``hwdata[28]``      44.892 ``hwdata[29]``      45.084 ``hwdata[2]``       45.276
``hwdata[30]``      45.468 ``hwdata[31]``      45.660 ``hwdata[3]``       45.852 ``hwdata[7]``       46.044
``hwdata[8]``       46.236 ``hwdata[9]``       46.428 ``hwrite``          46.620 ``scan_in[12]``     46.812
``scan_in[13]``     47.004 ``scan_out[11]``    47.196 ``scan_out[9]``     47.388 ``haddr[6]``        47.580
``hclk``            51.804 ``scan_clk``        51.996 ``scan_en``         64.476 ``htrans[0]``       64.668
``scan_out[5]``     64.860 ``scan_in[0]``      65.052 ``scan_in[9]``      65.244 ``scan_in[3]``      65.436
``scan_in[10]``     65.628 ``scan_out[6]``     65.820 ``scan_out[2]``     66.012 ``scan_out[14]``    66.204
``scan_out[0]``     66.396 ``scan_out[15]``    66.588 ``scan_in[7]``      66.780 ``scan_in[4]``      66.972
``scan_in[1]``      67.164 ``scan_out[13]``    67.356 ``scan_out[7]``     67.548 ``scan_in[14]``     67.740
``scan_out[10]``    67.932 ``scan_in[15]``     68.124 ``scan_in[6]``      68.316 ``scan_out[8]``     68.508
``scan_in[8]``      68.700 ``scan_out[1]``     68.892 ``scan_in[5]``      69.084 ``scan_in[2]``      69.276
``scan_out[3]``     69.468 ``scan_mode``       69.660 ``scan_out[4]``     69.852
================ ========= ================ ========= ================ ========= ================ =========

The 88 pins of the east edge are on M4, in order of y (um).

================ ========= ================ ========= ================ ========= ================ =========
Pin              y         Pin              y         Pin              y         Pin              y
================ ========= ================ ========= ================ ========= ================ =========
``rpt_data[9]``     46.044 ``rpt_data[10]``    46.236 ``bp_power[4]``     81.564 ``bp_power[6]``     81.756
``bp_power[7]``     81.948 ``bp_power[3]``     82.140 ``bp_power[5]``     82.908 ``bp_power[2]``     83.484
``bp_power[1]``     83.868 ``bp_power[8]``     85.404 ``bp_power[9]``     86.556 ``bp_power[0]``     87.132
``bp_power[10]``    87.516 ``bp_power[12]``    88.284 ``bp_power[11]``    88.476 ``bp_occupied``     88.668
``bp_power[15]``    88.860 ``bp_bin[3]``       89.052 ``bp_power[13]``    89.244 ``bp_power[14]``    89.628
``bp_bin[2]``       89.820 ``bp_bin[0]``       90.012 ``bp_valid``        90.204 ``bp_bin[1]``       90.396
``rpt_data[20]``   114.012 ``rpt_data[21]``   114.204 ``rpt_data[22]``   114.396 ``rpt_data[24]``   114.588
``rpt_data[12]``   114.972 ``rpt_data[19]``   115.164 ``rpt_data[23]``   115.356 ``rpt_data[15]``   115.548
``rpt_data[16]``   115.740 ``rpt_data[18]``   115.932 ``rpt_data[11]``   116.124 ``rpt_data[26]``   116.508
``rpt_data[3]``    116.700 ``rpt_data[17]``   117.084 ``rpt_data[5]``    117.276 ``rpt_data[27]``   117.468
``rpt_data[13]``   117.660 ``rpt_data[8]``    117.852 ``rpt_data[63]``   118.044 ``rpt_data[1]``    118.236
``rpt_data[28]``   118.428 ``rpt_data[30]``   118.620 ``rpt_data[14]``   118.812 ``rpt_valid``      119.004
``rpt_data[32]``   119.196 ``rpt_data[6]``    119.388 ``rpt_data[4]``    119.580 ``rpt_ready``      119.772
``rpt_data[25]``   119.964 ``rpt_data[2]``    120.156 ``rpt_data[62]``   120.348 ``rpt_data[0]``    120.540
``rpt_data[34]``   120.732 ``rpt_data[61]``   120.924 ``rpt_data[7]``    121.116 ``rpt_data[29]``   121.308
``rpt_data[35]``   121.500 ``rpt_data[54]``   121.692 ``rpt_data[31]``   121.884 ``rpt_data[38]``   122.076
``rpt_data[39]``   122.268 ``rpt_data[60]``   122.460 ``rpt_data[40]``   122.652 ``rpt_data[49]``   122.844
``rpt_data[36]``   123.036 ``rpt_data[41]``   123.228 ``rpt_data[58]``   123.420 ``rpt_data[33]``   123.612
``rpt_data[51]``   123.804 ``rpt_data[56]``   123.996 ``rpt_data[59]``   124.188 ``rpt_data[53]``   124.380
``rpt_data[50]``   124.572 ``rpt_data[43]``   124.764 ``rpt_data[45]``   124.956 ``rpt_data[37]``   125.148
``rpt_data[48]``   125.340 ``rpt_data[42]``   125.532 ``rpt_data[57]``   126.300 ``rpt_data[44]``   126.492
``rpt_data[52]``   126.684 ``rpt_data[47]``   126.876 ``rpt_data[55]``   127.068 ``rpt_data[46]``   127.260
================ ========= ================ ========= ================ ========= ================ =========

The west edge carries the front end's samples low on the edge and the clock and core reset near its middle. The
AHB slave, hclk and scan_clk share the north edge between x = 30 and 70 um. ``rpt_data[9]`` and ``rpt_data[10]``
are constant and sit apart from the rest of the report word.

4 Clocks
========

clk_core must come from the chip clock generator at 1.0 GHz. hclk is asynchronous to it, and scan_clk is used in
shift mode only. The table gives the clock-tree insertion from each clock pin to the block's sinks, as the mean
over the sinks and the latest sink, measured by ``make check-clock-tree`` on the routed run 05 database with
extracted wires and one corner loaded. The divided clocks have no pin and count from clk_core.

==================== ========== ============ ========== ========== ========== ==========
Clock                Pin        Period (ns)  SS mean    SS latest  FF mean    FF latest
                                             (ps)       (ps)       (ps)       (ps)
==================== ========== ============ ========== ========== ========== ==========
clk_core             west       1.0          586.7      681.3      357.5      451.6
clk_core port regs   west       1.0          586.0      590.5      355.8      360.8
clk_half             internal   2.0          541.4      595.7      330.2      377.9
clk_quarter          internal   4.0          564.2      610.2      380.5      429.1
hclk                 north      5.0          146.1      150.0      92.1       95.7
==================== ========== ============ ========== ========== ========== ==========

scan_clk was not measured by the clock-tree check. The sign-off command gives it an arrival of 605 ps at SS and
365 ps at FF in shift mode (run 05). The insertion targets of the Auriga-UBD Specification, section 10
(350 ps for clk_core, 420 ps for the divided clocks) are missed in run 05.

The port budgets of section 6 count from the mean clock arrival at the block's port registers. They hold as
given when the SoC clocks the registers that face the clk_core ports at that arrival, about 586 ps (SS) and
356 ps (FF) after the clk_core pin, and those that face the AHB ports about 146 ps (SS) and 92 ps (FF) after the
hclk pin. The Liberty views carry these delays as clock-tree arcs of clk_core and hclk. The two instances need no
timing relation to each other.

5 Resets
========

The block has two resets, one for the clk_core domains and one for the hclk domain. Both clocks must run while
their reset is asserted. Each reset can be asserted alone while the other side runs, and what the ports then do
is given in the Auriga-UBD Interface, section 3. The minimum lengths below come from the Auriga-UBD
Specification, section 5.2.

============== ======= =========================== ===================== ========================================
Reset          Active  Timing at the pin           Minimum length        Clears
============== ======= =========================== ===================== ========================================
``rst_core_n`` low     Asynchronous, synchronized  8 clk_core cycles     clk_core, clk_half and clk_quarter
                       by two clk_core stages      (8 ns)                domains, the delay line, the counters
``hresetn``    low     Synchronous to hclk, timed  4 hclk cycles         AHB slave and register file
                       as an AHB input             (20 ns)
============== ======= =========================== ===================== ========================================

The core leaves reset a fixed time after ``rst_core_n`` rises, whatever the length of the reset. Counted from the
first clk_core edge that samples the pin high, the first ``fe_valid`` sample is taken 35 edges later, and samples
offered before that edge are ignored. After power-up both resets must be asserted for at least their minimum
length with the clocks running. They can be released in either order. The counters and STATUS[6:0] read an
unknown value until the first snapshot, which is taken once both resets have been released. A full shadow reload
follows the release of either reset.

6 Port Timing
=============

The functional-mode budgets below are given against the mean clock arrival at the port registers (section 4). An
input budget is the latest arrival after the clock edge, and an output budget is the delay outside the block, as
in the Auriga-UBD Interface, section 2. Every minimum is 0.

================================================ ============ ========== ==========
Ports                                            Clock        Budget     Direction
                                                              (ns)
================================================ ============ ========== ==========
``fe_i``, ``fe_q``, ``fe_valid``                 clk_core     0.45       in
``bp_power``, ``bp_bin``, ``bp_occupied``,       clk_core     0.50       out
``bp_valid``
``rpt_data``, ``rpt_valid``                      clk_core     0.55       out
``rpt_ready``                                    clk_core     0.50       in
``hresetn``, ``hsel``, ``haddr``, ``htrans``,    hclk         2.0        in
``hwrite``, ``hsize``, ``hwdata``, ``hready``
``hreadyout``, ``hresp``, ``hrdata``             hclk         2.25       out
================================================ ============ ========== ==========

``rst_core_n`` is asynchronous. The path from its pin to the first synchronizer stage is bounded to 1.0 ns and
has no hold check.

The budgets assume that every input is driven by a BUFx2_ASAP7_75t_R, that clk_core, hclk and scan_clk are
driven by a BUFx4_ASAP7_75t_R, and that every output drives 5 fF. The SDC views keep these drivers and loads, and
the Liberty views leave the drivers out. ``hresp``, ``rpt_data[9]`` and ``rpt_data[10]`` are constant and
``htrans[0]`` is not read, so the models have no arc for them. ``scan_mode`` and ``scan_en`` must be 0 in
functional mode, where the scan ports are bounded by one scan_clk period (10 ns) only. In shift mode every port,
scan ports included, has a budget of 4.0 ns in and out against scan_clk.

7 Power and IR Drop
===================

The block has one supply, VDD with its ground VSS. Its supply pins are the horizontal M6 straps, 32 for each net,
0.288 um wide at a pitch of 5.4 um, across the core from x = 2.16 to 291.546 um. The chip grid must land on them.
Because the abstract also blocks M7 over the whole block (section 3), the SoC can reach them only through vias at
the straps, and the M7 wires of the block at those places are not visible in the abstract. The release run must
settle this, either with supply pins on M7 or with an abstract that shows the free M7 tracks.

Power over the workload run of the testbench is 80.1 mW at TT, which is 114 mA at 0.70 V (run 05). It is made up
as below, from the same run.

============================== ============
Group                          Power (mW)
============================== ============
SRAMs (estimate, section 8)    28.2
Sequential cells               25.5
Clock tree                     15.5
Combinational cells            10.8
Total                          80.1
============================== ============

The static IR drop of run 05 was measured at TT with every M6 supply strap held at its rail along its whole
length, and each active SRAM counted at the power of the Auriga-UBD Specification, section 9.3. The drop of the
chip grid up to the straps adds to the block's own, so the limit of 3% per rail is shared between the two levels
as below.

====== ====================== ========================================== =====================================
Rail   Block's own drop       Left for the chip grid, up to the straps   Limit per rail
====== ====================== ========================================== =====================================
VDD    0.88% (6.1 mV)         2.12% (14.9 mV)                            3% (21 mV at 0.70 V)
VSS    0.83% (5.8 mV)         2.17% (15.2 mV)                            3% (21 mV at 0.70 V)
====== ====================== ========================================== =====================================

8 SRAM Estimates
================

The seven SRAMs (five fakeram_256x64 and two fakeram_256x128) are the ASAP7 platform's abstract views. Their
size comes from the abstract LEF, their timing from a typical-only Liberty, and their power from estimates, so
every figure that rests on them is an estimate. Each has consequences for the SoC.

* Timing. Both modes derate the SRAM arcs by 10% at every corner (0.90 early, 1.10 late). Every data port is
  registered next to its pin, so no arc of the Liberty views passes through an SRAM, but the block's own timing
  inside does.
* Power. 28.2 mW of the 80.1 mW of run 05 is the SRAMs' estimate, and the IR drop counts each active 256x64 at
  1.5 mW and each 256x128 at 2.5 mW.
* Layout. The platform ships no layout for them, so the GDS holds the seven SRAM cells empty. The SoC's DRC and
  LVS see nothing inside their outlines (16.72 x 42.0 um and 16.72 x 84.0 um) until real macros are merged.
* Supplies. Their Liberty has no supply pins. The netlist with supplies connects VDD and VSS to them, but a
  timer that links it through Liberty reports their supply pins as not found (STA-0201).

9 Scan
======

The block has sixteen scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, which hold all 22,611 flops. In
shift mode ``scan_mode`` and ``scan_en`` are 1, and scan_clk at 100 MHz clocks every flop through the block's
scan multiplexers and the clock gates' test enables. Shift is the only test mode that is constrained. Each chain
stays in one functional clock domain, so none needs a lockup latch. The flops shift through their inverting
output, so a chain with odd parity delivers its bits inverted at ``scan_out``. The table gives each chain, with
lengths from the scan plan of the run 05 database and parities from the scan shift check on its final netlist.

====== ============ ======= ======== ====== ============ ======= ========
Chain  Domain       Flops   Parity   Chain  Domain       Flops   Parity
====== ============ ======= ======== ====== ============ ======= ========
0      clk_core     1,619   1        8      clk_core     1,619   1
1      clk_core     1,619   1        9      clk_core     1,619   1
2      clk_core     1,619   1        10     clk_half     229     1
3      clk_core     1,619   1        11     hclk         599     1
4      clk_core     1,620   0        12     clk_quarter  1,398   0
5      clk_core     1,619   1        13     clk_quarter  1,398   0
6      clk_core     1,619   1        14     clk_quarter  1,398   0
7      clk_core     1,619   1        15     clk_quarter  1,398   0
====== ============ ======= ======== ====== ============ ======= ========

The longest chain has 1,620 flops, so a full load takes 1,620 scan_clk cycles (16.2 us). Every chain shifted
correctly in the scan shift check on the run 05 netlist. Shift hold is not met in run 05 (-380 ps at SS), where
scan_clk reaches the hclk flops about 420 ps before the others.

10 Fixed Latencies
==================

Two latencies are fixed by the design, and the SoC relies on the first. The recorder beside the block delays its
own copy of the wideband stream by the frame latency, which is constant for every phase of ``fe_valid`` and after
every core reset.

========================================================= ======================== ==================================
Latency                                                   Limit                    Measured (run 05 netlist)
========================================================= ======================== ==================================
Last sample of a frame at the west port to its last bin   Constant, at most 28     27 clk_quarter cycles (108
at the east port                                          clk_quarter cycles       clk_core cycles)
Engine SRAM read to write-back                            At most 9 clk_core       8 clk_core cycles
                                                          cycles
========================================================= ======================== ==================================
