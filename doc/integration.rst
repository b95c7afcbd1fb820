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

Every figure in this document names the run that made it. The views and figures are those of run 27, which is
release 1.4. Run 27 is ``make signoff RUN=r27 NUM_CORES=12`` in a clean clone of commit 5a8fa9f, run in one go, and
the views were written from its final database by ``make handoff`` (section 2). The sign-off command gave SIGNOFF
PASS on run 27, with 28 checks passed and six that had nothing to judge. Setup and hold are met in both modes at
SS, TT and FF, with a worst setup slack of 16.5 ps and a worst hold slack of 6.2 ps. Paths that touch the SRAMs are
estimates, because their timing views are typical only (section 8). The few figures that run 27 did not produce are
given from an earlier run and marked as that run's.

Run 27 does not meet the project's own clock-tree check after routing, which stands as an open item of the
project, so ``make signoff`` ended with an error. The window over the sinks of clk_core, clk_half and clk_quarter
is 62.3 ps at SS and 57.0 ps at FF, within 80 ps, but the insertion at SS is 415.0 ps on clk_core against
350 ps (section 4).

2 Hand-off Views
================

``make handoff RUN=<run>`` writes the views below from the final database of a flow run into
``build/handoff/<run>/``. Each Liberty view is written in a session with only its own corner loaded, and each is
read back once by the tool that will use it. The target fails if a view is missing or empty or a read-back fails.
The table lists the views and their sizes for the run 27 database.

========================== ============================================================ =============
File                       Contents                                                     Size (run 27)
========================== ============================================================ =============
``auriga_ubd.gds``         Layout, a copy of the flow's final GDS                       207.0 MB
``auriga_ubd.lef``         Abstract with pins, supply pins and blockages                46.5 kB
``auriga_ubd_ss.lib``      Timing model at SS (0.63 V), functional mode                 197.2 kB
``auriga_ubd_tt.lib``      Timing model at TT (0.70 V)                                  196.8 kB
``auriga_ubd_ff.lib``      Timing model at FF (0.77 V)                                  196.6 kB
``auriga_ubd.v``           Final netlist without supplies, fill, taps and decaps        20.3 MB
``auriga_ubd_pwr.v``       Final netlist with VDD and VSS on every cell, for LVS        37.8 MB
``auriga_ubd.spef``        Extracted parasitics, one file for every corner              250.6 MB
``auriga_ubd_func.sdc``    Functional-mode constraints as the routed block reads them   106.9 kB
``auriga_ubd_shift.sdc``   Scan-shift constraints as the routed block reads them        100.2 kB
``pin_table.rst``          Pin positions of section 3                                   7.9 kB
========================== ============================================================ =============

The platform has one set of extraction rules with no corner of its own, so one SPEF serves SS, TT and FF. The
SDC views are written after the constraints have been read against the built trees with the extracted wires, so
each port budget refers to one named register (``-reference_pin``) and the clocks are propagated. The Liberty
views are written from the functional constraints without their driving cells, because the model would
otherwise count the clock port's driver into every arc and the SoC would count it again. The models carry no
derate (on the run 05 database a TT model written without the SDC's derates was identical), so the SoC's own OCV
applies to them as to any cell. The Liberty views describe the functional mode only, and scan shift is timed from
the netlist with the shift-mode SDC.

The read-back of the run 27 views gave the results below, and the target passed.

=================================== =============================================================================
Read-back                           Result (run 27)
=================================== =============================================================================
LEF and Liberty in OpenROAD, under  238 signal pins and the VDD and VSS pins (27 shapes each, none under a
a top with one instance             blockage) in the LEF, each signal pin with the same direction in all three
                                    models, setup, hold, clock-to-output and clock-tree arcs at every corner, and
                                    one combinational arc (``hresetn`` to ``hreadyout``)
Clock-to-output through the models  clk_core to ``bp_valid`` 674.1, 506.4 and 418.7 ps at SS, TT and FF, and
                                    hclk to ``hrdata[0]`` 951.4, 661.8 and 497.4 ps
Netlist and SPEF in OpenROAD        158,474 instances and 238 ports, all nets annotated except 211 drivers that
                                    have no load
Both SDC views on that netlist      No warning, clocks clk_core, clk_half, clk_quarter and hclk in func and
                                    scan_clk in shift
Netlist with supplies in Yosys      352,097 cells, every one on VDD and VSS
GDS in KLayout                      One top cell ``auriga_ubd`` of 293.706 x 174.960 um, equal to the LEF, with
                                    the SRAM cells empty (section 8)
=================================== =============================================================================

3 Outline and Pins
==================

The block is a rectangle of 293.706 x 174.960 um with the core inset by 2.16 um on every side. The abstract
blocks M1 to M6 over the whole outline and M7 everywhere except on the M7 supply pins (section 7), because the
block has wires on every layer up to M7. The SoC can route over the block only on M8 and M9, and reaches the
supply pins with V7 vias from M8. Pins sit on three edges and none on the south edge. The tables below are
generated by ``scripts/pin_table.tcl`` from the run 27 database (``make handoff`` writes them beside the views),
with positions in um from the south-west corner of the unrotated block.

The 27 pins of the west edge are on M4, in order of y (um).

================ ========= ================ ========= ================ ========= ================ =========
Pin              y         Pin              y         Pin              y         Pin              y
================ ========= ================ ========= ================ ========= ================ =========
``fe_q[7]``         28.188 ``fe_q[10]``        28.380 ``fe_q[9]``         28.572 ``fe_q[4]``         28.764
``fe_q[1]``         28.956 ``fe_q[8]``         29.148 ``fe_q[5]``         29.340 ``fe_q[6]``         29.532
``fe_q[3]``         29.916 ``fe_i[3]``         30.108 ``fe_i[10]``        30.300 ``fe_q[2]``         30.492
``fe_i[1]``         30.684 ``fe_q[11]``        30.876 ``fe_i[6]``         31.068 ``fe_i[5]``         31.260
``fe_i[9]``         31.452 ``fe_i[11]``        31.644 ``fe_i[7]``         31.836 ``fe_q[0]``         32.028
``fe_i[8]``         32.220 ``fe_i[0]``         32.412 ``fe_i[2]``         32.604 ``fe_i[4]``         32.796
``clk_core``        91.740 ``rst_core_n``      91.932 ``fe_valid``        99.996
================ ========= ================ ========= ================ ========= ================ =========

The 123 pins of the north edge are on M5, in order of x (um).

================ ========= ================ ========= ================ ========= ================ =========
Pin              x         Pin              x         Pin              x         Pin              x
================ ========= ================ ========= ================ ========= ================ =========
``haddr[5]``        30.108 ``haddr[1]``        30.300 ``haddr[0]``        30.492 ``haddr[3]``        30.684
``haddr[4]``        30.876 ``haddr[2]``        31.068 ``haddr[10]``       31.260 ``haddr[11]``       31.452
``hrdata[16]``      31.644 ``haddr[7]``        31.836 ``htrans[1]``       32.028 ``hrdata[27]``      32.220
``hreadyout``       32.412 ``hrdata[29]``      32.604 ``hwrite``          32.796 ``hready``          32.988
``hsel``            33.180 ``hrdata[25]``      33.372 ``hrdata[17]``      33.564 ``haddr[8]``        33.756
``haddr[9]``        33.948 ``hrdata[0]``       34.140 ``hwdata[30]``      34.332 ``hwdata[25]``      34.524
``hwdata[24]``      34.716 ``hwdata[28]``      34.908 ``hwdata[29]``      35.100 ``hwdata[27]``      35.292
``hwdata[26]``      35.484 ``hrdata[10]``      35.676 ``hrdata[11]``      35.868 ``hrdata[12]``      36.060
``hrdata[13]``      36.252 ``hrdata[14]``      36.444 ``hrdata[15]``      36.636 ``hrdata[18]``      36.828
``hrdata[19]``      37.020 ``hrdata[1]``       37.212 ``hrdata[20]``      37.404 ``hrdata[21]``      37.596
``hrdata[22]``      37.788 ``hrdata[23]``      37.980 ``hrdata[24]``      38.172 ``hrdata[26]``      38.364
``hrdata[28]``      38.556 ``hrdata[2]``       38.748 ``hrdata[30]``      38.940 ``hrdata[31]``      39.132
``hrdata[3]``       39.324 ``hrdata[4]``       39.516 ``hrdata[5]``       39.708 ``hrdata[6]``       39.900
``hrdata[7]``       40.092 ``hrdata[8]``       40.284 ``hrdata[9]``       40.476 ``hresetn``         40.668
``hresp``           40.860 ``hsize[0]``        41.052 ``hsize[1]``        41.244 ``hsize[2]``        41.436
``hwdata[0]``       41.628 ``hwdata[10]``      41.820 ``hwdata[11]``      42.012 ``hwdata[12]``      42.204
``hwdata[13]``      42.396 ``hwdata[14]``      42.588 ``hwdata[15]``      42.780 ``scan_in[13]``     42.972
``hwdata[16]``      43.164 ``hwdata[17]``      43.356 ``hwdata[18]``      43.548 ``hwdata[19]``      43.740
``scan_out[12]``    43.932 ``hwdata[1]``       44.124 ``hwdata[20]``      44.316 ``hwdata[21]``      44.508
``hwdata[22]``      44.700 ``hwdata[23]``      44.892 ``hwdata[2]``       45.084 ``hwdata[31]``      45.276
``hwdata[3]``       45.468 ``hwdata[4]``       45.660 ``hwdata[5]``       45.852 ``hwdata[6]``       46.044
``hwdata[7]``       46.236 ``hwdata[8]``       46.428 ``hwdata[9]``       46.620 ``scan_in[11]``     46.812
``scan_in[12]``     47.004 ``scan_out[11]``    47.196 ``scan_out[9]``     47.388 ``haddr[6]``        47.580
``hclk``            51.804 ``scan_clk``        51.996 ``scan_out[15]``    54.492 ``scan_out[10]``    64.476
``htrans[0]``       64.860 ``scan_en``         65.052 ``scan_out[8]``     65.244 ``scan_in[0]``      65.436
``scan_in[4]``      65.628 ``scan_in[15]``     65.820 ``scan_mode``       66.012 ``scan_out[5]``     66.204
``scan_out[6]``     66.396 ``scan_out[2]``     66.588 ``scan_out[13]``    66.780 ``scan_in[8]``      66.972
``scan_in[5]``      67.164 ``scan_in[2]``      67.356 ``scan_in[14]``     67.548 ``scan_in[3]``      67.740
``scan_in[1]``      67.932 ``scan_out[4]``     68.124 ``scan_out[7]``     68.316 ``scan_out[14]``    68.508
``scan_out[0]``     68.700 ``scan_out[3]``     68.892 ``scan_in[6]``      69.084 ``scan_in[7]``      69.276
``scan_in[10]``     69.468 ``scan_in[9]``      69.660 ``scan_out[1]``     69.852
================ ========= ================ ========= ================ ========= ================ =========

The 88 pins of the east edge are on M4, in order of y (um).

================ ========= ================ ========= ================ ========= ================ =========
Pin              y         Pin              y         Pin              y         Pin              y
================ ========= ================ ========= ================ ========= ================ =========
``rpt_data[9]``      2.652 ``rpt_data[10]``    46.620 ``bp_power[10]``    75.420 ``bp_power[12]``    75.612
``bp_power[11]``    75.804 ``bp_power[14]``    75.996 ``bp_power[9]``     76.188 ``bp_power[8]``     76.380
``bp_power[13]``    76.572 ``bp_power[2]``     76.764 ``bp_power[7]``     76.956 ``bp_valid``        77.148
``bp_bin[2]``       77.340 ``bp_power[5]``     77.532 ``bp_power[4]``     77.724 ``bp_bin[1]``       77.916
``bp_power[6]``     78.108 ``bp_power[3]``     78.300 ``bp_power[0]``     78.492 ``bp_power[1]``     78.684
``bp_bin[0]``       78.876 ``bp_bin[3]``       79.068 ``bp_power[15]``    79.260 ``bp_occupied``     79.452
``rpt_data[11]``    81.180 ``rpt_data[4]``     81.372 ``rpt_data[7]``     81.564 ``rpt_data[8]``     81.756
``rpt_data[12]``    81.948 ``rpt_data[6]``     82.140 ``rpt_data[15]``    82.332 ``rpt_data[14]``    82.524
``rpt_data[19]``    82.716 ``rpt_data[18]``    82.908 ``rpt_data[13]``    83.100 ``rpt_data[34]``    83.292
``rpt_data[3]``     83.484 ``rpt_data[17]``    83.676 ``rpt_data[2]``     83.868 ``rpt_data[21]``    84.060
``rpt_data[22]``    84.252 ``rpt_data[23]``    84.444 ``rpt_data[16]``    84.636 ``rpt_data[20]``    84.828
``rpt_data[5]``     85.020 ``rpt_data[38]``    85.212 ``rpt_data[25]``    85.404 ``rpt_data[26]``    85.596
``rpt_data[31]``    85.788 ``rpt_data[32]``    85.980 ``rpt_data[29]``    86.172 ``rpt_data[30]``    86.364
``rpt_data[28]``    86.556 ``rpt_data[27]``    86.748 ``rpt_data[24]``    86.940 ``rpt_data[1]``     87.132
``rpt_data[36]``    87.324 ``rpt_data[35]``    87.516 ``rpt_data[33]``    87.708 ``rpt_data[40]``    87.900
``rpt_data[42]``    88.476 ``rpt_data[45]``    88.668 ``rpt_data[46]``    88.860 ``rpt_data[47]``    89.244
``rpt_data[0]``     89.436 ``rpt_data[37]``    89.820 ``rpt_data[63]``    90.204 ``rpt_data[39]``    90.396
``rpt_data[44]``    90.972 ``rpt_data[41]``    91.164 ``rpt_data[48]``    91.932 ``rpt_data[43]``    92.316
``rpt_data[56]``    93.276 ``rpt_data[62]``    93.852 ``rpt_data[49]``    94.044 ``rpt_data[51]``    94.236
``rpt_data[60]``    94.428 ``rpt_data[61]``    94.620 ``rpt_data[58]``    94.812 ``rpt_data[57]``    95.004
``rpt_data[50]``    95.196 ``rpt_data[59]``    95.388 ``rpt_data[55]``    95.580 ``rpt_data[53]``    95.772
``rpt_data[54]``    95.964 ``rpt_valid``       96.156 ``rpt_ready``       96.348 ``rpt_data[52]``    96.540
================ ========= ================ ========= ================ ========= ================ =========

The west edge carries the front end's samples low on the edge, and the clock, the core reset and ``fe_valid``
near its middle. The AHB slave, hclk and scan_clk share the north edge between x = 30 and 70 um. On the east edge
the bin-power stream lies just below the report link. ``rpt_data[9]`` and ``rpt_data[10]`` are constant and sit
apart from the rest of the report word.

4 Clocks
========

clk_core must come from the chip clock generator at 1.0 GHz. hclk is asynchronous to it, and scan_clk is used in
shift mode only.

The clk_core pin drives one buffer, whose trunk carries the clock to a root at the centre of the clk_core sinks.
The multiplexers of clk_core, clk_half and clk_quarter and the two divider flops are placed together at that root,
and the divider flops are clocked from the clk_core multiplexer, so the divided clocks have no pin and count from
clk_core. Each of the three clocks has its own tree from the root. A chain of buffers at the root of each clock
that would arrive early brings the three mean arrivals together at SS. hclk has its own multiplexer and tree near
its north pin and is not balanced with the other clocks in functional mode. The structure is given in the
Auriga-UBD Specification, section 10.1.

The table gives the clock-tree insertion from each clock pin to the block's sinks, as the mean over the sinks and
the latest sink, measured by ``make check-clock-tree`` on the final run 27 database with extracted wires and one
corner loaded. The divided clocks include the divider, and SRAM clock pins count as sinks. In run 27 the check
found only 98 of the 120 clk_core port registers, so the port-register row comes from the check with its search
corrected, which finds all 120, on the same database.

==================== ========== ============ ========== ========== ========== ==========
Clock                Pin        Period (ns)  SS mean    SS latest  FF mean    FF latest
                                             (ps)       (ps)       (ps)       (ps)
==================== ========== ============ ========== ========== ========== ==========
clk_core             west       1.0          372.6      415.0      251.9      285.3
clk_core port regs   west       1.0          374.5      398.8      253.1      275.4
clk_half             internal   2.0          396.0      406.9      252.7      261.0
clk_quarter          internal   4.0          375.5      418.1      245.7      276.5
hclk                 north      5.0          140.0      142.5      88.0       90.4
==================== ========== ============ ========== ========== ========== ==========

Run 27 misses the insertion targets of the Auriga-UBD Specification, section 10.2 (350 ps for clk_core, 420 ps for
the divided clocks) at SS on clk_core only, and clk_half and clk_quarter meet theirs. It meets the window of 80 ps
over all sinks of the three clocks (62.3 ps at SS and 57.0 ps at FF). The earliest sink of the window is a clk_core
register at SS and a clk_quarter register at FF. The latest is a clk_quarter register at SS and the clock pin of
FFT store 1's SRAM at FF.

In shift mode scan_clk enters each of the four trees at its multiplexer's scan input, so it bypasses the divider
stage of the divided clocks, and the hclk tree is far shorter than the others. A delay chain on each scan input
makes up the difference, so that the four domains' mean arrivals under scan_clk agree within about 10 ps at SS by
design. These chains carry no functional clock. The clock-tree check does not measure scan_clk. The sign-off
command gives scan_clk a mean arrival at its 744 port registers of 532.2 ps at SS and 330.1 ps at FF in shift
mode, with every one of them within 38.5 ps (SS) and 33.2 ps (FF) of that mean (run 27).

The port budgets of section 6 count from the mean clock arrival at the block's port registers. They hold as
given when the SoC clocks the registers that face the clk_core ports at that arrival, about 375 ps (SS) and
253 ps (FF) after the clk_core pin, and those that face the AHB ports about 140 ps (SS) and 88 ps (FF) after the
hclk pin (run 27). The sign-off command, which counts 120 port registers for clk_core and 594 for hclk, puts
these means about 29 ps (clk_core) and 11 ps (hclk) lower at SS. In shift mode the registers that face the
scan ports are clocked at the scan_clk arrival above. The setup, hold and clock-to-output arcs of the Liberty views
count from the clock pins, so they include the trees, and the views also carry clock-tree arcs of clk_core and
hclk. The two instances need no timing relation to each other.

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

The block has one supply, VDD with its ground VSS. Its supply pins are vertical M7 straps, 0.288 um wide, with
one VDD and one VSS strap every 10.8 um across the core, each snapped to the M7 track grid. The chip grid must
land on them with V7 vias from M8. Each M7 strap meets the M6 strap of its net every 5.4 um, where V6 cuts at a
pitch of 0.078 um join them, because the default cut arrays break the V6 spacing rule. The M6 straps and the grid
below them are not pins. The abstract leaves every M7 supply pin free of blockages, and the read-back of the
abstract fails if a blockage overlaps a supply pin. The M7 straps take about 8% of the M7 tracks, so the block's
own signal and clock wires on M7 run between them.

The run 27 abstract has 27 M7 pin straps for each net, from y = 2.151 to 172.809 um, with the first VSS strap at
x = 4.736 um and the first VDD strap at x = 5.120 um. Run 27 did not report its V6 cuts. In a trial on run 13's
placement each crossing held four V6 bar cuts of 0.288 x 0.032 um.

Power over the workload run of the testbench is 77.9 mW at TT, which is 111 mA at 0.70 V (run 27). It is an
estimate, because the SRAMs' share rests on their abstract models. It is made up as below, from the same run.

============================== ============
Group                          Power (mW)
============================== ============
SRAMs (estimate, section 8)    28.2
Sequential cells               25.5
Clock tree                     12.9
Combinational cells            11.3
Total                          77.9
============================== ============

The static IR drop is measured at 0.70 V from the 27 M7 pin straps of each net, with every supply pin held at
its rail along its whole length and every cell at its power in the workload run at TT. Each SRAM is counted at
its share of the power estimate above, 3.0 to 4.3 mW each in run 27, which is more than the 1.5 mW (256x64) and
2.5 mW (256x128) of the Auriga-UBD Specification, section 9.3. The block's drops are therefore estimates. The
drop of the chip grid up to the pins adds to the block's own, so the limit of 3% per rail is shared between the
two levels as below.

====== ====================== ========================================== =====================================
Rail   Block's own drop       Left for the chip grid, up to the pins     Limit per rail
       (run 27, M7 pins)
====== ====================== ========================================== =====================================
VDD    0.62% (4.4 mV)         2.38% (16.6 mV)                            3% (21 mV at 0.70 V)
VSS    0.51% (3.6 mV)         2.49% (17.4 mV)                            3% (21 mV at 0.70 V)
====== ====================== ========================================== =====================================

The trial on run 13's placement gave the drops below, from the old M6 pins and from the M7 pins on the same
placement. Only the cells placed at that stage are counted (64.4 mW of run 13's 79.9 mW for the workload), since
the clock tree and the hold buffers come later.

====== ====================== ======================
Rail   From the M6 straps     From the M7 pins
       (trial)                (trial)
====== ====================== ======================
VDD    0.25% (1.8 mV)         0.29% (2.0 mV)
VSS    0.20% (1.4 mV)         0.29% (2.0 mV)
====== ====================== ======================

8 SRAM Estimates
================

The seven SRAMs (five fakeram_256x64 and two fakeram_256x128) are the ASAP7 platform's abstract views. Their
size comes from the abstract LEF, their timing from a typical-only Liberty, and their power from estimates, so
every figure that rests on them is an estimate. Each has consequences for the SoC.

* Timing. Both modes derate the SRAM arcs by 10% at every corner (0.90 early, 1.10 late). Every data port is
  registered next to its pin, so no arc of the Liberty views passes through an SRAM, but the block's own timing
  inside does.
* Power. 28.2 mW of the 77.9 mW of run 27 is the SRAMs' estimate, and the IR drop of run 27 counts each SRAM at
  its share of it (section 7).
* Layout. The platform ships no layout for them, so the GDS holds the seven SRAM cells empty. The SoC's DRC and
  LVS see nothing inside their outlines (16.72 x 42.0 um and 16.72 x 84.0 um) until real macros are merged.
* Supplies. Their Liberty has no supply pins. The netlist with supplies connects VDD and VSS to them, but a
  timer that links it through Liberty reports their supply pins as not found (STA-0201).

9 Scan
======

The block has sixteen scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, which hold all 22,549 scan flops
(run 27). The two divider flops are not on the chains, because their outputs are clocks. In shift mode
``scan_mode`` and ``scan_en`` are 1, and scan_clk at 100 MHz clocks every flop through the block's clock
multiplexers and the clock gates' test enables. Shift is the only test mode that is constrained. Each chain stays
in one functional clock domain, so none needs a lockup latch. The flops shift through their inverting output, so a
chain with odd parity delivers its bits inverted at ``scan_out``. The table gives each chain, with lengths from the
scan plan of the run 27 database and parities from the scan shift check on its final netlist.

====== ============ ======= ======== ====== ============ ======= ========
Chain  Domain       Flops   Parity   Chain  Domain       Flops   Parity
====== ============ ======= ======== ====== ============ ======= ========
0      clk_core     1,616   0        8      clk_core     1,616   0
1      clk_core     1,616   0        9      clk_core     1,616   0
2      clk_core     1,616   0        10     clk_half     229     1
3      clk_core     1,616   0        11     hclk         599     1
4      clk_core     1,616   0        12     clk_quarter  1,390   0
5      clk_core     1,616   0        13     clk_quarter  1,391   1
6      clk_core     1,616   0        14     clk_quarter  1,390   0
7      clk_core     1,616   0        15     clk_quarter  1,390   0
====== ============ ======= ======== ====== ============ ======= ========

The longest chains have 1,616 flops, so a full load takes 1,616 scan_clk cycles (16.16 us). Every chain shifted
correctly in the scan shift check on the run 27 netlist. Shift hold is met in run 27, with a worst slack of 15.3 ps
at SS and 6.2 ps at FF in the sign-off command. At both corners the worst path starts at a ``scan_in`` port
(``scan_in[0]`` at SS and ``scan_in[4]`` at FF).

10 Fixed Latencies
==================

Two latencies are fixed by the design, and the SoC relies on the first. The recorder beside the block delays its
own copy of the wideband stream by the frame latency, which is constant for every phase of ``fe_valid`` and after
every core reset. The table gives both latencies for run 27. The frame latency was measured by the netlist
latency check, a simulation of the final netlist at each of the four phases of ``fe_valid``, in which every frame
took 108 clk_core cycles. The engine latency was measured by the project's engine depth check on the final
database, which found seven registers from each store's read data to the write data.

========================================================= ======================== ==================================
Latency                                                   Limit                    Measured (run 27)
========================================================= ======================== ==================================
Last sample of a frame at the west port to its last bin   Constant, at most 28     27 clk_quarter cycles (108
at the east port                                          clk_quarter cycles       clk_core cycles)
Engine SRAM read to write-back                            At most 9 clk_core       8 clk_core cycles
                                                          cycles
========================================================= ======================== ==================================

11 Release 2.1
==============

Release 2.1 changes what a driver can see in three places, as the Auriga-UBD Interface gives them: the ID register
reads 0x55424402, the four event counters hold at 0xFFFF instead of wrapping to 0 (both from release 2.0), and
counter and STATUS reads return the last snapshot through a core reset, while a write that meets a reload in
flight at a core reset waits at most one round trip. It is made as one functional ECO on the release's final
database. The edit adds 98 cells in former filler sites (for each counter a 16-input all-ones detect, a full term
and one OR2 a bit, for ID a tie cell and an AND2, for the snapshot request an INV and a NAND2, and for the reload
acknowledge a NOR2 and an OR2), and moves or removes no cell. Every net is then routed again from the release's
guides, and the changed nets from new ones. No port, pin or outline changes, and the clock tree keeps its cells.

The figures in this section come from run 36, the release run, whose ECO wrote its views with ``make eco-handoff
RUN=r36`` (HANDOFF PASSED, every view read back). Sign-off's ``frozen`` check found no change to pins, pin order or outline against run 36's
release database, whose pins are release 1.4's, because its stages up to placement equal run 27's byte for byte.
Release 2.0's views (run 35) differed from release 1.4's in the Liberty arcs: ``hrdata[1]`` was up to 23.3, 15.3
and 10.8 ps later at SS, TT and FF, through ID's AND2, and every other arc moved by at most 7.6 ps either way.
Release 2.1's views were not compared arc by arc with either, since neither release's views are kept on this
machine.

The ECO's sign-off in run 36 gave SIGNOFF PASS (``--release`` was not run). Setup is met by 13.2 ps at SS in
functional mode, and hold by 6.7 ps in shift mode at FF. The clock window is 64.0 ps at SS and 56.6 ps at FF, and clk_quarter's insertion
is 419.2 ps. The clk_core port registers are 25.2 ps from their mean at SS, over the project's goal of 25 ps
and within the sign-off limit of 50 ps. Run 36's release database, whose tree stage took the other of its two
orders, reads 26.0 ps there.
