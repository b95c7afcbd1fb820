=====================
Run 27: Release 1.4
=====================

Release 1.4 is run 27, ``make signoff RUN=r27 NUM_CORES=12`` in a clean clone of commit 5a8fa9f, started at 04:04
and run in one go. It is the first release built with the ECO stage's BUFx16f clock-pin driver and domain balance,
and with the two slew fixes that followed run 24 (commits d1c5d41 and 868d6e9). The sign-off command inside it
(``--record``) gave SIGNOFF PASS as run, and ``--release`` on the same build passed too. ``signoff/pending`` held
only the project's own ``clock_tree`` row. Its build folder is ``build/flow/r27``, and ``runs/signoff.csv`` is its
``--record`` output.

The flow took 2 h 39 min to GDS at twelve threads, the sign-off command 26 min and the own checks 25 min.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 684 s
   PASS  electrical   13 of 13 items passed, 672 s
   PASS  clocks       13 of 13 items passed, 1088 s
   PASS  rtl          7 of 7 items passed, 1124 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS auriga_ubd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table sets run 27 against releases 1.3 (run 22) and 1.2 (run 19), from each run's ``report.json``.

.. list-table:: Sign-off figures, releases 1.2, 1.3 and 1.4
   :header-rows: 1

   * - Figure
     - Run 19 (1.2)
     - Run 22 (1.3)
     - Run 27 (1.4)
   * - Setup func SS / TT / FF (ps)
     - 16.4 / 143.7 / 204.7
     - 16.1 / 151.8 / 213.8
     - 16.5 / 153.7 / 215.2
   * - Hold func SS / TT / FF (ps)
     - 51.4 / 24.0 / 7.5
     - 52.1 / 28.7 / 7.1
     - 53.2 / 28.0 / 9.7
   * - Setup shift SS / TT / FF (ps)
     - 884.0 / 922.7 / 941.9
     - 889.8 / 925.1 / 943.6
     - 889.8 / 925.2 / 943.6
   * - Hold shift SS / TT / FF (ps)
     - 11.0 / 11.6 / 4.7
     - 13.7 / 14.8 / 4.3
     - 15.3 / 15.6 / 6.2
   * - Power at TT (mW), of it clock tree
     - 85.15, 20.02
     - 77.88, 12.91
     - 77.88, 12.91
   * - IR drop VDD (%)
     - 0.70
     - 0.62
     - 0.62
   * - Worst data slew at SS (ps)
     - not read
     - 300.5
     - 300.6
   * - Worst clock-pin slew at TT (ps)
     - 23.8
     - 25.4
     - 26.8
   * - clk_core port registers from their mean, SS (ps, limit 50)
     - not read
     - 25.3
     - 24.3
   * - Cell area (um2), placed cells
     - 22,654.5, 158,815
     - 22,430.1, 158,468
     - 22,430.3, 158,467
   * - Wire length (um), vias
     - 828,562, 1,631,388
     - 831,306, 1,629,190
     - 831,449, 1,628,722
   * - Coverage lines / branches, mutants all / control (%)
     - 95.6 / 91.7, 90.0 / 75.0
     - 95.6 / 91.7, 90.0 / 75.0
     - 95.6 / 91.7, 90.0 / 75.0

The release bars (``signoff run signoff/auriga_ubd.toml -D run=r27 --release`` with its own ``--out``) ran beside
the own checks and gave SIGNOFF PASS (29 passed, the record check among them) in about 33 min at ``-j 8``.
``make handoff RUN=r27`` wrote every view from the final database and read each back beside it in 14 min: READBACK
PASSED for the abstract, the netlist, the supply netlist and the GDS, and HANDOFF PASSED. Each timing view is
written in a session with its own corner loaded alone.

Own checks
----------

Every own check of ``make signoff`` ran on run 27's build, each followed by its bad case, and each bad case was
reported. All passed but ``check-clock-tree``, so ``make signoff`` ended with an error from that check alone:

.. code-block:: text

   FLOORPLAN CHECK PASSED
   pass  starting utilization 55.3% (synthesized netlist over the placeable area), target 54.0 +- 3.0
   pass  SLVT 4.9% of cells, limit 35%
   pass  read to write-back 7 to 7 registers, 8 to 8 clk_core cycles, limit 9 cycles
   CLOCK TREE CHECK FAILED (cts SS): 3
   CLOCK TREE CHECK FAILED (final SS): 1
   CLOCK TREE CHECK PASSED (final FF)
   NETLIST RESET CHECK PASS
   FIGURE netlist_frame_latency 27
   NETLIST LATENCY CHECK PASS
   1664 shifts of scan_clk, 0 of 16 chains failed
   NETLIST SCAN CHECK PASS

The clock check failed after the tree on the three insertions and on the final database on clk_core's insertion
(415.0 ps over 350). The floorplan check's bad case gave 16 FAIL lines, and the four netlist cases, the three
database cases and the clock check's bad case were each reported.

The clock checks inside ``make signoff`` ran the script of commit 5a8fa9f, with the register search that counted
98 port registers. The corrected script (commit 49d19dc) was run on the same final and routed databases
afterwards, and ``make check-clock-tree-cases`` with it on the final database reported both bad cases (window
218.9 ps at FF, and the new case's port registers 185.2 ps from their mean).

Clock figures
-------------

``make check-clock-tree`` ran on the tree database and the final database inside ``make signoff``, and on a copy of
the routed database (``5_2_route.odb``) beside the ECO stage, one corner a session, with extracted wires after
routing. The port-register figures in the table come from the corrected register search (below), run afterwards
on the same databases; the checks inside ``make signoff`` counted 98 of the 120 registers (23.8 ps at SS and 22.4
ps at FF on the final database).

.. list-table:: Clock figures (ps), releases 1.2 to 1.4, candidate run 24 and trial run 26
   :header-rows: 1

   * - Figure
     - Target
     - Run 19 final (1.2)
     - Run 22 tree / routed / final (1.3)
     - Run 24 final
     - Trial 26 final
     - Run 27 tree / routed / final (1.4)
   * - Window SS
     - 80
     - 90.9
     - 58.3 / 115.3 / 103.4
     - 66.0
     - 62.6
     - 58.3 / 115.3 / 62.3
   * - Window FF
     - 80
     - 85.4
     - 50.5 / 109.8 / 84.0
     - 61.1
     - 57.1
     - 50.5 / 109.7 / 57.0
   * - clk_core insertion SS / FF
     - 350 at SS
     - 446.3 / 312.9
     - 447.7 / 482.7 / 470.8 at SS; final 316.4 at FF
     - 416.3 / 286.2
     - 415.7 / 285.7
     - 447.7 / 482.7 / 415.0 at SS; 302.2 / 342.1 / 285.3 at FF
   * - clk_half insertion SS / FF
     - 420 at SS
     - 407.2 / 263.6
     - 446.7 / not read / 407.4 at SS; final 261.1 at FF
     - 401.8 / 257.9
     - 407.0 / 261.0
     - 446.7 / 407.3 / 406.9 at SS; 292.3 / 261.1 / 261.0 at FF
   * - clk_quarter insertion SS / FF
     - 420 at SS
     - 432.6 / 289.3
     - 441.0 / not read / 429.5 at SS; final 283.6 at FF
     - 412.5 / 273.3
     - 418.3 / 276.9
     - 441.0 / 429.5 / 418.1 at SS; 292.2 / 283.6 / 276.5 at FF
   * - hclk insertion SS / FF
     - none
     - 142.8 / 92.0
     - final 142.1 / 89.9
     - 142.8 / 90.4
     - 142.2 / 90.2
     - 149.8 / 142.8 / 142.5 at SS; 93.4 / 90.8 / 90.4 at FF
   * - Skew SS: clk_core, clk_half, clk_quarter, hclk
     - none
     - 63.1, 51.8, 68.6, 8.2
     - final 83.0, 37.8, 62.1, 7.4
     - 60.9, 38.1, 62.2, 7.5
     - 60.1, 37.7, 61.9, 7.1
     - 42.9, 51.7, 51.6, 7.3 / 95.7, 37.8, 62.1, 7.6 / 59.2, 37.8, 62.1, 7.1
   * - Skew FF: clk_core, clk_half, clk_quarter, hclk
     - none
     - 59.4, 36.0, 55.3, 7.3
     - final 59.8, 28.7, 48.1, 6.1
     - 49.2, 29.0, 48.3, 6.1
     - 49.0, 28.7, 48.2, 6.3
     - 32.8, 40.6, 39.4, 5.3 / 86.0, 28.8, 48.3, 6.8 / 48.3, 28.9, 48.3, 6.1
   * - Domain means SS: clk_core, clk_half, clk_quarter
     - none
     - 405.1, 395.6, 387.2
     - final 404.8, 396.6, 387.0
     - 372.7, 390.6, 369.6
     - 372.6, 396.1, 375.9
     - 422.8, 434.0, 407.7 / 404.0, 396.4, 386.8 / 372.6, 396.0, 375.5
   * - clk_core port registers from their mean, SS / FF
     - 25
     - 21.9 / 21.4 (98)
     - final 24.7 / 23.2 (98)
     - 24.9 / 23.3 (98); 25.5 / 23.3 (120)
     - 25.5 / 23.9 (98); 26.0 / 23.8 (120)
     - 18.0 / 11.7 (98) / 25.1 / 23.3 (120) / 24.3 / 22.3 (120)

Both release 1.4 goals are met on the final database: the window is 62.3 ps at SS and 57.0 ps at FF, and
clk_quarter's insertion is 418.1 ps, 1.9 ps inside 420. clk_core's insertion, 415.0 ps at SS against 350, stays the
listed miss. The divided clocks leave their dividers about 100 ps behind clk_core, and clk_core's balance stages
delay it to meet them. Run 27's tree and routed databases are run 22's files (below), so its figures there stand for both; run 22's
routed window came from the trial run 23 record, and its other routed figures were not read then.
The ECO stage then mended FFT store 0's SRAM clock pin (482.7 ps at SS before) and took three balance stages out
(below), which brought the window and every insertion down.

clk_core port registers
-----------------------

The own check reads the clk_core port registers' clock arrivals and their largest distance from their mean. The
registers at both ends were named on run 24's and trial run 26's final databases with the check's own extraction
and timing, one corner a session. In every case the late end sets the figure.

.. list-table:: Ends of the port-register spread at SS (ps), 98 registers as the check then counted
   :header-rows: 1

   * - Database
     - Late end, arrival, from mean
     - Early end, arrival
     - Late end's leaf driver
   * - Run 24 routed (also trial 26's input)
     - ``u_report_link.rpt_data[23]``, 431.6, +24.2
     - ``rpt_data[52]``, 392.1
     - ``clkbuf_leaf_431`` (BUFx8) at (161.5, 81.3) um
   * - Run 24 final
     - ``rpt_data[23]``, 399.9, +24.9
     - ``rpt_data[52]``, 360.4
     - the same
   * - Trial 26 final
     - ``rpt_data[23]``, 400.3, +25.5
     - ``rpt_data[54]``, 359.3
     - the same

The late end is a cluster of 13 report-link registers (``rpt_data[14]`` to ``[30]``) at x 153 to 166 um on the
east side. Their branch leaves the trunk at ``clkbuf_2_2_0`` (219.2, 89.4) and runs south to ``clkbuf_3_4_0``
(227.1, 58.1), west to ``clkbuf_4_9_0`` (196.5, 53.5) and back north to ``clkbuf_6_37_0`` (169.2, 66.4). The stage
from ``clkbuf_3_4_0`` to ``clkbuf_4_9_0`` alone takes 54 ps at SS. The cluster was 18.0 ps from the mean after the
tree and 24.2 ps after routing, 0.8 ps inside the limit before any ECO edit.

The balance edit (round 2 in both runs, ``balance clk_core -2``) took two BUFx2 stages out of the clk_core head,
15.6 and 16.1 ps at SS, which every clk_core sink shares, so it moved every port register by the same 31.7 ps. No
tree or leaf buffer on any of the port registers' clock paths moved or changed size in either run. What moved the
figure is the routing. Each ECO edit routes every net of the die again from its guides, and on the late branch the
tree stages came out 0.5 ps slower in run 24 and 1.2 ps slower in trial 26, while the mean got 0.3 to 0.5 ps
faster. The spread therefore rose from 24.2 to 24.9 ps in run 24 and to 25.5 ps in trial 26. The cause lies in
the tree stage's branch to those 13 registers, and a fix belongs to a later job. In run 27 the same cluster is the
late end (``rpt_data[23]``, 398.8 ps at SS), and the figure is 24.3 ps, inside the limit by 0.7 ps.

The same reading found a fault in the own check. Its search for the registers that launch the east outputs kept a
path's start only if it was a clock pin, while every such path starts at the register's QN pin. The 22 bin-stream
registers (``bp_*``) were never counted, only 98 of the 120 that the sign-off command reads. The check now takes
the start register's clock pin and fails unless it finds all 120. A new bad case (``early_output_register.tcl``,
the ``bp_valid`` register clocked from the root) is reported by the corrected check on run 24's final database at
FF (185.1 ps from the mean, 120 registers) and was not by the old one (98 registers, 23.3 ps). With all 120
registers run 24's final database reads 25.5 ps at SS, over the limit, and run 27's reads 24.3 ps.

ECO stage
---------

The stage ran three rounds of lists and two edits. Each list session loads one corner, and each edit routes the
changed nets and every other net again from its guides.

.. list-table:: ECO rounds of run 27
   :header-rows: 1

   * - Round
     - Lists (func SS, func FF, shift SS, shift FF)
     - Plan and edit
     - Edit time, peak memory
   * - 1
     - FFT store 0's SRAM clock pin 130.5 ps at SS and 117.5 ps at FF (limit 60 at TT, lists at 60); 34 hold
       endpoints within the margin, 8 of them negative in shift FF (worst -4.6 ps); no data slew over 304 ps
     - balance left to a later round, since a clock pin was listed; the SRAM copy ``clkbuf_sram_..._store__0__...``
       swapped from BUFx8 to BUFx16f; 34 hold buffers ``eco_hold_1`` to ``_34`` (33 on report-link store D pins, one
       on store 0's ``wd_in[47]``); 158,432 unchanged cells locked, only the 34 new cells placed; 70 nets routed
       as changed
     - 30.1 min, 25.3 GB
   * - 2
     - nothing due; worst hold func FF +7.6, shift FF +6.4 ps; domain means at SS 404.5, 397.0, 386.9 ps
     - ``balance clk_core -2``, ``balance clk_quarter -1``: ``clkbuf_balance_clk_core_11`` and ``_9`` and
       ``clkbuf_balance_clk_quarter_10`` taken out, shift stages ``eco_r2_shift_clk_core_1``, ``_2`` and
       ``eco_r2_shift_clk_quarter_3`` added at the multiplexers' scan inputs; 158,464 cells locked, 3 placed; 7
       nets routed as changed
     - 29.5 min, 25.3 GB
   * - 3
     - nothing due; worst hold func SS +53.2, func FF +9.7, shift SS +15.3, shift FF +6.2 ps; setup func SS +16.5 ps
     - none
     - none

Each round's extraction took 66 to 81 s (1.3 GB) and each list session 117 to 149 s (2.7 GB), four at a time.
Every cell the stage added is named above: 34 hold buffers, three shift stages and one resized SRAM copy, with
three balance stages removed. ``5_2_route.odb`` had SHA-1 e1b2b4a63682 before the stage, and the stage wrote
``5_2_eco.odb`` with SHA-1 4a374c9db763; ``6_final.odb`` is 7b9090248c40.

Run 24's slew miss did not come back. With unchanged cells locked, the second edit moved only its three new cells,
so scan_mode was not routed again, and no round listed a data pin over 304 ps. The worst data slew at SS is 300.6
ps at ``_180819_/B2``, the same pin as in run 22.

Clock power
-----------

``make report-clock-power`` sums the sign-off power table (TT, workload activity) over the cells that drive a
clock.

.. list-table:: Clock power at TT by domain (cells / mW)
   :header-rows: 1

   * - Domain
     - Run 19 (1.2)
     - Run 22 (1.3)
     - Run 27 (1.4)
     - of it leaf buffers, runs 19 / 22 / 27
   * - clk_core
     - 1,059 / 18.06
     - 1,060 / 11.57
     - 1,057 / 11.57
     - 14.92 / 9.39 / 9.40
   * - clk_quarter
     - 400 / 1.61
     - 400 / 1.09
     - 400 / 1.09
     - 1.28 / 0.83 / 0.83
   * - clk_half
     - 29 / 0.21
     - 29 / 0.16
     - 29 / 0.16
     - 0.11 / 0.07 / 0.07
   * - hclk
     - 45 / 0.14
     - 45 / 0.10
     - 45 / 0.10
     - 0.11 / 0.07 / 0.07
   * - Total
     - 1,533 / 20.02
     - 1,534 / 12.91
     - 1,531 / 12.91
     - 16.41 / 10.37 / 10.37

By part, over all four domains, the tree is run 22's but for the ECO stage's cells:

.. list-table:: Clock power at TT by part, all domains (cells / mW)
   :header-rows: 1

   * - Part
     - Run 22 (1.3)
     - Run 27 (1.4)
   * - Leaf buffers
     - 1,172 / 10.373
     - 1,172 / 10.373
   * - Tree level 0
     - 4 / 0.035
     - 4 / 0.035
   * - Tree level 1
     - 6 / 0.053
     - 6 / 0.053
   * - Tree level 2
     - 12 / 0.088
     - 12 / 0.088
   * - Tree level 3
     - 16 / 0.157
     - 16 / 0.157
   * - Tree level 4
     - 16 / 0.291
     - 16 / 0.291
   * - Tree level 5
     - 32 / 0.150
     - 32 / 0.150
   * - Tree level 6
     - 64 / 1.366
     - 64 / 1.368
   * - Tree dummy loads
     - 178 / 0.136
     - 178 / 0.135
   * - SRAM branch copies
     - 10 / 0.101
     - 10 / 0.116
   * - Far-load buffers
     - 7 / 0.079
     - 7 / 0.079
   * - Head: clock generator cells
     - 6 / 0.030
     - 6 / 0.031
   * - Head: trunk buffer
     - 1 / 0.019
     - 1 / 0.019
   * - Balance chain
     - 6 / 0.011
     - 4 / 0.007
   * - Lone-register buffers
     - 3 / 0.007
     - 3 / 0.007
   * - Other
     - 1 / 0.015
     - none
   * - Total
     - 1,534 / 12.909
     - 1,531 / 12.909

The ECO stage's changes are too small to show in the total: two clk_core balance stages fewer, and FFT store 0's
SRAM copy a BUFx16f in place of the BUFx8 and run 22's BUFx4f at the pin (``other`` in run 22). Total
power is 77.88 mW in all three of runs 22, 24 and 27.

Hold cells and cell area
------------------------

``make report-hold-cells`` counts the hold buffers in each stage's database, and ``make report-hold-crossings``
sorts those of the final database by the launch and capture clocks of the worst hold path through each, at FF with
sign-off's parasitics. Run 27's counts through global routing equal run 22's, since the databases up to there hold
the same cells (below).

.. list-table:: Hold buffers and cell area by stage
   :header-rows: 1

   * - Stage
     - Run 19
     - Run 22
     - Run 27
     - Run 27 cell area (um2)
   * - After the tree
     - 3,470
     - 3,175
     - 3,175
     - 22,140.6
   * - After the shift-hold stage
     - 5,710
     - 5,309
     - 5,309
     - 22,358.4
   * - After global routing
     - 5,954
     - 5,559
     - 5,559
     - 22,426.0
   * - ECO stage (added)
     - 23
     - 34
     - 34
     - 22,428.2 (final)

.. list-table:: Hold buffers by crossing in the final database, FF
   :header-rows: 1

   * - Launch to capture
     - Run 19
     - Run 22
     - Run 27
   * - clk_core to clk_core
     - 3,285
     - 2,820
     - 2,820
   * - clk_core to clk_half / clk_quarter
     - 844 / 564
     - 874 / 554
     - 874 / 559
   * - clk_half to clk_core / clk_quarter to clk_core
     - 52 / 136
     - 51 / 119
     - 51 / 119
   * - clk_half to clk_half / clk_quarter to clk_half / clk_quarter to clk_quarter
     - 69 / 63 / 582
     - 68 / 63 / 501
     - 68 / 63 / 496
   * - hclk to hclk
     - 80
     - 96
     - 96
   * - On no timed path
     - 279
     - 413
     - 413
   * - Total
     - 5,954
     - 5,559
     - 5,559

The report counts the flow's hold buffers (named ``hold<n>``), not the ECO stage's 34. Five buffers are counted
under clk_core to clk_quarter instead of clk_quarter to clk_quarter, because the worst hold path through them
changed when the balance edit moved the two clocks' arrivals. The 1,433 buffers on clk_core-to-divided crossings
are still about a quarter of the total, from the flow's two-corner hold repair (release 1.3's record).

Stage times and memory
----------------------

Stage times come from the stage logs, and peak memory from a sampler every 10 s and, for the ECO sessions, from
the stage's own time log. Sessions that ran beside the run are not counted.

.. list-table:: Stage time and peak memory at twelve threads
   :header-rows: 1

   * - Stage
     - Run 19 (1.2)
     - Run 22 (1.3)
     - Run 27 (1.4)
   * - Synthesis
     - 5.8 min, 1.0 GB
     - 5.2 min, 1.0 GB
     - 5.4 min, 1.0 GB
   * - Floorplan
     - 1.4 min, 1.5 GB
     - 1.3 min, 1.5 GB
     - 1.3 min, 1.5 GB
   * - Global placement
     - 8.7 min, 2.6 GB
     - 8.2 min, 2.6 GB
     - 9.1 min, 2.6 GB
   * - Placement repair and detailed placement
     - 2.9 min, 1.7 GB
     - 2.7 min, 1.7 GB
     - 2.6 min, 1.7 GB
   * - Tree and repair
     - 14.2 min, 3.6 GB
     - 12.2 min, 3.5 GB
     - 13.1 min, 3.5 GB
   * - Shift-hold stage
     - 1.9 min, 2.8 GB
     - 1.8 min, 2.7 GB
     - 2.2 min, 2.7 GB
   * - Global routing and repair
     - 15.4 min, 4.6 GB
     - 15.3 min, 4.6 GB
     - 13.6 min, 4.6 GB
   * - Detailed routing
     - 38.2 min, 23.8 GB
     - 30.8 min, 23.4 GB
     - 30.9 min, 23.7 GB
   * - ECO stage (all sessions)
     - 55.0 min, 27.9 GB (old stage)
     - 36.4 min, 24.0 GB (two rounds, one edit)
     - 69.9 min, 25.3 GB (three rounds, two edits)
   * - Fill, final report and GDS
     - 8.5 min, 5.2 GB
     - 6.5 min, 5.1 GB
     - 7.2 min, 5.1 GB
   * - Flow to GDS
     - 2 h 39 min
     - 2 h 05 min
     - 2 h 39 min
   * - Sign-off command
     - 65 min
     - 26.6 min
     - 25.8 min
   * - Own checks
     - about 20 min
     - 24 min
     - 25 min

Run 27's ECO stage took 33.5 min longer than run 22's for its second edit, the domain balance, which run 22's
stage did not have. Each edit session held 25.3 GB at its peak.

Stage checksums
---------------

Run 24's ``5_2_route.odb`` differed from run 22's, though the flow up to it had not changed and their figures
agreed to 0.6 ps. The table gives the first 12 digits of each stage result's SHA-1 (``scripts/stage_sha1.sh``).

.. list-table:: SHA-1 of each stage's result
   :header-rows: 1

   * - Result
     - Run 22 (0b22cf5)
     - Run 24 (4bd680b)
     - Run 27 (5a8fa9f)
   * - ``1_2_yosys.v``, ``1_synth.odb``
     - ceae2240871b, 1a303361d12b
     - the same
     - the same
   * - ``2_floorplan.odb``
     - 5510cffd4f5b
     - the same
     - the same
   * - ``3_place.odb``
     - 62f2788baa35
     - the same
     - the same
   * - ``4_0_tree.odb``
     - 7ae3d817011f
     - the same
     - the same
   * - ``4_1_cts.odb``
     - 2d33c9327175
     - fb7f3569c06d
     - 2d33c9327175
   * - ``4_cts.odb`` (after the shift-hold stage)
     - 7f568d34c6e3
     - 681ebdeb9fe2
     - 7f568d34c6e3
   * - ``5_1_grt.odb``
     - 092f724f52c8
     - 8a8bd29ab6d0
     - bfabba90bfdd
   * - ``5_2_route.odb``
     - e1b2b4a63682
     - 9c5b51e559ca
     - e1b2b4a63682

Runs 22 and 24 part at ``4_1_cts.odb``, the end of the tree stage. Their logs differ only in the order of two
pairs of lines. ``flow/cts_prepare.tcl`` and ``flow/cts_finish.tcl`` each sort a list with ``lsort -unique`` on
object handles, whose text holds a memory address that changes from session to session. In ``cts_finish.tcl`` that
order decides which divider input gets its delay chain first, and so the names of the 12 chain buffers
(``clkbuf_hold_52`` to ``_63``) on ``u_clkgen.core_phase[0]`` and ``[1]``. Matched by their chains, the two runs'
tree, shift-hold and global-route databases hold the same instances, places and connections, and the same
global-route guides. The file changes with the names. No timestamp or path is written into a database: reading
and writing one back gave the same SHA-1. Detailed routing then parted at track assignment (65,317 against 65,441
vertical wires), and both ended with 0 violations.

Run 27's tree stage happened to take run 22's order, and its ``4_1_cts.odb`` and ``4_cts.odb`` are run 22's files.
Its ``5_1_grt.odb`` is 20 bytes shorter than run 22's: one list in the file holds 5,626 four-byte entries against
5,627, and that list was not traced. Its log is run 22's apart from times and paths, and its detailed routing wrote
run 22's ``5_2_route.odb`` byte for byte. Detailed routing at twelve threads therefore repeats on this input. The
sort on handles is left in place for this release, since the flow does not change inside a release job. Sorting by
name would make the tree stage repeat.

Not checked or open
-------------------

- clk_core's insertion, 415.0 ps at SS against 350, is the own ``clock_tree`` check's miss and its pending row.
- The clk_core port registers pass by 0.7 ps at SS (24.3 ps). The late cluster's branch through y 53 um is not
  changed in this release.
- The ECO stage routes every net again in each edit (30 min and 25 GB at twelve threads), as in run 22.
- The flow's two-corner hold repair over-repairs the clk_core-to-divided crossings (see release 1.3's record); not
  changed here.
- scan_mode reaches the clock multiplexers from the north edge with no buffer, so its slew sits near the limit
  whenever it is routed again. Run 27 did not route it again.
- The stage's limit of three edits passes a list that is still due without an error. Run 27 needed two.
