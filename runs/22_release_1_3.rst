=======================
Run 22: Release 1.3
=======================

Run 22 is the release run of release 1.3: ``make signoff RUN=r22 NUM_CORES=12`` in a clean clone of commit
0b22cf5, started at 15:18 and run in one go. It is the first run with BUFx8 leaf buffers (commit fd8ddbb) and the
first clean build of the ECO stage in one-corner sessions with ``make eco-finish`` (commit fd4ee6f). The sign-off
command inside it (``--record``) gave SIGNOFF PASS as run: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (the record check wrote its 17 figures to ``runs/signoff.csv``,
which this commit carries). ``signoff/pending`` held only the project's own ``clock_tree`` row, which the own
clock check still fails. Its build folder is ``build/flow/r22``.

Trial run 23 (``runs/23_clock_window_trial.rst``) ran beside it at three to six threads, on run 22's placement and
routed database, and the hand-off views and the release bars were written during its later stages.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 675 s
   PASS  electrical   13 of 13 items passed, 664 s
   PASS  clocks       13 of 13 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 988 s
   PASS  lvs          7 of 7 items passed, 468 s
   PASS  routing      5 of 5 items passed, 1594 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS auriga_ubd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off figures of the three releases are compared below.

.. list-table:: Sign-off figures, releases 1.1 (run 13), 1.2 (run 19) and 1.3 (run 22)
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 19
     - Run 22
   * - Setup func SS / TT / FF (ps)
     - 25.8 / 161.5 / 223.3
     - 16.4 / 143.7 / 204.7
     - 16.1 / 151.8 / 213.8
   * - Hold func SS / TT / FF (ps)
     - 53.9 / 28.5 / 1.1
     - 51.4 / 24.0 / 7.5
     - 52.1 / 28.7 / 7.1
   * - Setup shift SS / TT / FF (ps)
     - 890.0 / 925.7 / 944.2
     - 884.0 / 922.7 / 941.9
     - 889.8 / 925.1 / 943.6
   * - Hold shift SS / TT / FF (ps)
     - 11.1 / 11.8 / 1.1
     - 11.0 / 11.6 / 4.7
     - 13.7 / 14.8 / 4.3
   * - Cell area (um2)
     - 22,629
     - 22,654.5
     - 22,430.1
   * - Placed cells
     - 162,890
     - 158,815
     - 158,468
   * - Wire length (um)
     - 814,727
     - 828,562
     - 831,306
   * - Power at TT (mW)
     - 79.9
     - 85.1
     - 77.9
   * - of it clock tree / sequential / combinational / SRAM estimate (mW)
     - 15.0 / 25.5 / 11.2 / 28.2
     - 20.0 / 25.6 / 11.3 / 28.2
     - 12.9 / 25.5 / 11.3 / 28.2
   * - IR drop (%)
     - 0.65
     - 0.70
     - 0.62
   * - Worst clock-pin slew at TT (ps)
     - 52.5
     - 23.8
     - 25.4
   * - Mean clock arrival at the port registers, SS: clk_core, clk_half, clk_quarter, hclk (ps)
     - 409.7, 404.4, 421.7, 130.6
     - 374.8, 363.6, 355.1, 127.6
     - 375.5, 364.8, 355.3, 128.2

The worst clock-pin slew at TT, 25.4 ps of 60, is an hclk register (``u_ahb_regs.u_config_shadow.cfg_bin_off[11]``),
so every clock pin behind the BUFx8 leaf buffers and the SRAM copies is at or below it after the ECO stage. Before
the ECO stage one pin was over: FFT store 0's clock pin, 130.5 ps at SS and 117.5 ps at FF (below).

Own checks
----------

Every own check of ``make signoff`` ran on run 22's build, each followed by its bad case, and ``make signoff``
therefore ended with an error, from the clock check alone:

.. code-block:: text

   check-clock-tree (tree)    FAILED at SS (insertion of all three clocks), PASSED at FF
   check-floorplan            PASSED; bad case FAILED: 16, as it must
   check-utilization          PASSED, 55.3% starting utilization; bad case FAILED
   check-vt-share             PASSED, SLVT 4.9% of cells, 4.4% of area; bad case FAILED
   check-engine-depth         PASSED, 7 registers on every store; bad case FAILED
   check-clock-tree (routed)  FAILED at SS (window, clk_core and clk_quarter insertion) and FF (window)
   check-clock-tree-cases     the early SRAM case FAILED (window 240.1 ps), as it must
   report-clock-nets          1,366 clock nets, estimate against extraction
   report-hold-cells          3,175 / 5,309 / 5,559 / 5,559 hold buffers after the tree, shift hold,
                              global routing and in the final database (the 34 ECO cells are named eco_hold)
   check-netlist-reset        PASS, one core reset
   check-netlist-latency      PASS, 108 clk_core cycles in every frame at four alignments
   check-scan-shift           PASS, 16 of 16 chains, 1,664 shifts
   check-netlist-cases        4 of 4 cases DETECTED

Release bars and hand-off
-------------------------

``signoff run signoff/auriga_ubd.toml -D run=r22 --release -j 8`` with an output folder of its own, on run 22's
build after the run:

.. code-block:: text

   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS auriga_ubd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: 1622 s, peak 16.4 GB

The command's release bars do not include the project's own ``clock_tree`` row, which stays open.
``make handoff RUN=r22`` wrote every view from the final database and read each back: READBACK PASSED for the
abstract, the netlist, the supply netlist and the GDS, and HANDOFF PASSED (12.5 min, 4.0 GB, beside the release
bars). Each timing view is written in a session with its own corner loaded alone. The integration notes carry the
views' figures.

Clock power
-----------

``make report-clock-power`` sums the sign-off power table (TT, workload activity) over the cells that drive a
clock. With BUFx8 leaf buffers the tree takes 12.9 mW, below release 1.1's 15.0 mW and 7.1 mW below release 1.2.

.. list-table:: Clock power at TT by domain (mW)
   :header-rows: 1

   * - Domain
     - Run 13 cells / mW
     - Run 19 cells / mW
     - Run 22 cells / mW
     - of it leaf buffers, runs 13 / 19 / 22
   * - clk_core
     - 731 / 13.50
     - 1,059 / 18.06
     - 1,060 / 11.57
     - 10.93 / 14.92 / 9.39
   * - clk_quarter
     - 241 / 1.20
     - 400 / 1.61
     - 400 / 1.09
     - 0.99 / 1.28 / 0.83
   * - clk_half
     - 32 / 0.23
     - 29 / 0.21
     - 29 / 0.16
     - 0.10 / 0.11 / 0.07
   * - hclk
     - 29 / 0.11
     - 45 / 0.14
     - 45 / 0.10
     - 0.09 / 0.11 / 0.07
   * - Total
     - 1,033 / 15.04
     - 1,533 / 20.02
     - 1,534 / 12.91
     - 12.10 / 16.41 / 10.37

By part, the 1,172 leaf buffers take 10.37 mW against 16.41 mW in run 19: their internal power fell from 10.57 to
4.57 mW, and the switching of the leaf nets and sink pins stayed at 5.78 mW. The smaller leaf inputs also took the
last tree level from 2.11 to 1.37 mW and the dummy loads from 0.33 to 0.14 mW. The ten SRAM copies are BUFx8 too
(0.10 mW), and the one other cell is the ECO stage's BUFx4f at FFT store 0's clock pin (0.015 mW). The goal of
release 1.1's 15.1 mW is met, so no choice is left open here.

Clock tree
----------

``make check-clock-tree`` after the tree (placement wires) and after routing (extracted), one corner a session:

.. list-table:: Clock figures (ps), releases 1.1, 1.2 and 1.3
   :header-rows: 1

   * - Figure
     - Target
     - Run 13 tree / routed
     - Run 19 tree / routed
     - Run 22 tree / routed
   * - Window SS
     - 80
     - 80.1 / 137.1
     - 71.2 / 90.9
     - 58.3 / 103.4
   * - Window FF
     - 80
     - 73.3 / 125.2
     - 62.5 / 85.4
     - 50.5 / 84.0
   * - clk_core insertion SS
     - 350
     - not recorded / 464.9
     - 452.7 / 446.3
     - 447.7 / 470.8
   * - clk_half insertion SS
     - 420
     - not recorded / 479.9
     - 448.8 / 407.2
     - 446.7 / 407.4
   * - clk_quarter insertion SS
     - 420
     - not recorded / 557.9
     - 445.1 / 432.6
     - 441.0 / 429.5
   * - Skew SS: clk_core, clk_half, clk_quarter, hclk
     - none
     - not recorded
     - 47.9, 67.3, 57.6, 9.4 / 63.1, 51.8, 68.6, 8.2
     - 42.9, 51.7, 51.6, 7.3 / 83.0, 37.8, 62.1, 7.4
   * - Skew FF: clk_core, clk_half, clk_quarter, hclk
     - none
     - not recorded
     - 39.7, 49.2, 44.6, 8.2 / 59.4, 36.0, 55.3, 7.3
     - 32.8, 40.6, 39.4, 5.3 / 59.8, 28.7, 48.1, 6.1
   * - Domain means SS: clk_core, clk_half, clk_quarter
     - none
     - not recorded / 442.2, 443.0, 460.4
     - 427.2, 434.9, 409.5 / 405.1, 395.6, 387.2
     - 422.8, 434.0, 407.7 / 404.8, 396.6, 387.0
   * - clk_core port registers from their mean, SS / FF
     - 25
     - not recorded
     - 16.9, 11.9 / 21.9, 21.4
     - 18.0, 11.7 / 24.7, 23.2

After the tree, the BUFx8 tree narrows the window by 13 ps at both corners, as trial run 20 found. After routing
one pin undoes that. FFT store 0's SRAM copy, a BUFx8 like its leaf buffer, drives the pin over a route whose
extracted wire holds 18.5 fF and 1.70 kohm, against 3.3 fF and 0.72 kohm for FFT store 2's copy at the same
distance of about 20 um. The pin read 130.5 ps of slew at SS and arrived at 482.7 ps on the routed database. The
ECO stage's BUFx4f at the pin mended the slew and left it at 470.8 ps, 23 ps behind clk_core's next latest sink
(FFT store 1, 447.6 ps), so that clk_core's latest sink and the window are later than in release 1.2. Without that
pin, the domains moved as in run 19: the means fell by 18.0 (clk_core), 37.4 (clk_half) and 20.7 ps (clk_quarter)
from the tree to the final database at SS. Trial run 23 takes both causes on.

The tree stage balances the domains in a session with both corners loaded. On run 22's tree database that session
and a session with SS alone read the same means at SS (422.8, 434.0 and 407.7 ps), so the balance at SS is not
off. At FF the two-corner session reads clk_half at 397.9 ps and clk_quarter at 353.5 ps, where FF alone reads
282.5 and 268.3 ps: a divided clock there takes the slow corner's latency up to its divider. The flow's hold
repair after the tree and at global routing runs in such sessions.

Hold cells
----------

``make report-hold-cells`` counts the hold buffers in each stage's database, and ``make report-hold-crossings``
sorts those of the final database by the launch and capture clocks of the worst hold path through each, at FF
with sign-off's parasitics. Run 13's crossings were measured on its build during this run, and run 19's are run
18's, whose final database run 19 reproduced.

.. list-table:: Hold buffers by stage
   :header-rows: 1

   * - Stage
     - Run 13
     - Run 19
     - Run 22
   * - After the tree
     - 8,917
     - 3,470
     - 3,175
   * - After the shift-hold stage
     - 12,212
     - 5,710
     - 5,309
   * - After global routing
     - 12,632
     - 5,954
     - 5,559
   * - ECO stage
     - none
     - 23
     - 34

The repairs themselves inserted 1, 2,134 and 40 hold buffers after the tree, in the shift-hold stage and at global
routing (run 19: 81, 2,240 and 104). The count after the tree includes the buffers of placement and tree repair.

.. list-table:: Hold buffers by crossing in the final database, FF
   :header-rows: 1

   * - Launch to capture
     - Run 13
     - Run 19
     - Run 22
   * - clk_core to clk_core
     - 5,135
     - 3,285
     - 2,820
   * - clk_core to clk_half / clk_quarter
     - 3,151 / 2,167
     - 844 / 564
     - 874 / 554
   * - clk_half to clk_core / clk_quarter to clk_core
     - 188 / 255
     - 52 / 136
     - 51 / 119
   * - clk_half to clk_half / clk_quarter to clk_half / clk_quarter to clk_quarter
     - 134 / 59 / 987
     - 69 / 63 / 582
     - 68 / 63 / 501
   * - hclk to hclk
     - 280
     - 80
     - 96
   * - On no timed path
     - 276
     - 279
     - 413
   * - Total
     - 12,632
     - 5,954
     - 5,559

The 1,428 buffers on clk_core-to-divided crossings are about a quarter of the total. The flow repairs hold in
sessions with both corners loaded, where a divided clock at FF takes the slow corner's latency up to its divider
(above), so those crossings look about 100 ps tighter to the flow than to sign-off, which times each corner alone.
On run 19's final database sign-off's FF parasitics give them 130.7 ps (to clk_half) and 105.0 ps (to clk_quarter)
of worst hold slack with the buffers in. How many of them a one-corner repair would leave out was not tried.

The ECO stage
-------------

The first round listed one clock pin over its slew limit (FFT store 0, above) and 34 hold endpoints within the 5
ps margin: 33 D pins of ``u_report_link.store`` in shift mode at FF (worst -4.6 ps) and FFT store 0's ``wd_in[47]``
in functional mode at FF (1.9 ps). Its edit put ``eco_clock_1`` (BUFx4f) at the clock pin and ``eco_hold_1`` to
``eco_hold_34`` (HB1xp67) at the endpoints, moved three neighbours in legalization and routed every net again from
its guides. The second round listed no miss (hold worst +4.3 ps shift FF, +7.1 ps func FF, setup +16.1 ps SS), so
the stage ended there. ``5_2_route.odb`` kept its checksum through the stage (SHA-1 e1b2b4a6... when routing ended
and after the run).

.. list-table:: ECO sessions (``5_2_eco_times.log``), twelve threads
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - Extraction, round 1 / round 2
     - 1.1 / 1.1 min
     - 1.3 GB
   * - Four lists in parallel, round 1 / round 2
     - 2.4 / 2.0 min
     - 2.7 GB each
   * - Edit and routing of every net, round 1
     - 29.8 min
     - 24.0 GB

Stage times and memory
----------------------

Stage times and peak memory come from the stage logs, and for the shift-hold stage and the ECO sessions from the
sampler and the ECO's own time log. All three runs ran at twelve threads except run 13 (eight).

.. list-table:: Stage time and peak memory
   :header-rows: 1

   * - Stage
     - Run 13
     - Run 19
     - Run 22
   * - Synthesis
     - 6.0 min, 0.7 GB
     - 5.8 min, 1.0 GB
     - 5.2 min, 1.0 GB
   * - Floorplan
     - not recorded
     - 1.4 min, 1.5 GB
     - 1.3 min, 1.5 GB
   * - Global placement
     - 10.0 min, 2.6 GB
     - 8.7 min, 2.6 GB
     - 8.2 min, 2.6 GB
   * - Placement repair and detailed placement
     - 1.3 min, 1.6 GB (repair)
     - 2.9 min, 1.7 GB
     - 2.7 min, 1.7 GB
   * - Tree and repair
     - 15.6 min, 3.4 GB
     - 14.2 min, 3.6 GB
     - 12.2 min, 3.5 GB
   * - Shift-hold stage
     - 3 min
     - 1.9 min, 2.8 GB
     - 1.8 min, 2.7 GB
   * - Global routing and repair
     - 16.4 min, 4.6 GB
     - 15.4 min, 4.6 GB
     - 15.3 min, 4.6 GB
   * - Detailed routing
     - 44.5 min, 23.0 GB
     - 38.2 min, 23.8 GB
     - 30.8 min, 23.4 GB
   * - ECO stage (all sessions)
     - none
     - 55.0 min, 27.9 GB (three passes, old stage)
     - 36.4 min, 24.0 GB (two rounds, one edit)
   * - Fill, final report and GDS
     - 5.4 min, 5.2 GB (report)
     - 8.5 min, 5.2 GB
     - 6.5 min, 5.1 GB
   * - Flow to GDS
     - not recorded
     - 2 h 39 min
     - 2 h 05 min
   * - Sign-off command
     - 34 min (``-j 8``)
     - 65 min
     - 26.6 min
   * - Own checks
     - not recorded
     - about 20 min
     - 24 min

What failed or went unchecked
-----------------------------

- The own clock check fails after routing: window 103.4 ps at SS and 84.0 ps at FF (limit 80), insertion clk_core
  470.8 ps (350) and clk_quarter 429.5 ps (420) at SS. After the tree it fails at SS on the insertion of all three
  clocks (447.7, 446.7 and 441.0 ps). The window after routing is wider than release 1.2's at SS, for the one SRAM
  pin above.
- Of the pending row's clock figures, clk_quarter's insertion is 3.1 ps better than release 1.2's and clk_core's
  24.5 ps worse.
- ``make report-data-nets`` was not run on run 22's build.
