=======================
Run 19: Release 1.2
=======================

Run 19 is the release run of release 1.2: ``make signoff RUN=r19 NUM_CORES=12`` in a clean clone of commit
d4f8a16, started at 09:06 and run in one go. The sign-off command inside it (``--record``) gave SIGNOFF PASS as
run: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge (the record
check wrote its 17 figures to ``runs/signoff.csv``, which this commit carries). ``signoff/pending`` held only the
project's own ``clock_tree`` row, which the own clock check still fails. Its build folder is ``build/flow/r19``.

Run 19 reproduced run 18 exactly. The databases after the tree, after detailed routing, after the ECO and the
final one are byte for byte those of run 18 (the final ``6_final.odb`` has SHA-1 7c26578dcc19004f... in both), so
every figure below is also run 18's, and run 18's ``make report-hold-crossings`` on that same final database
stands for run 19. The difference is that run 19 was made in one go from a clean clone with ``--record``.

Trial runs 20 and 21 (``runs/20_clock_power_and_eco_trials.rst``) ran on the same machine during run 19, on run
18's databases, at three to four threads, and the hand-off views were written during its sign-off. Run 19's stage
times are therefore a little longer than on an idle machine.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2050 s
   PASS  electrical   13 of 13 items passed
   PASS  clocks       13 of 13 items passed, 3519 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed, 3886 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS auriga_ubd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, runs 13, 18 and 19 (run 18 taken on from its routed database, not released)
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 18
     - Run 19
   * - Setup func SS / TT / FF (ps)
     - 25.8 / 161.5 / 223.3
     - 16.4 / 143.7 / 204.7
     - 16.4 / 143.7 / 204.7
   * - Hold func SS / TT / FF (ps)
     - 53.9 / 28.5 / 1.1
     - 51.4 / 24.0 / 7.5
     - 51.4 / 24.0 / 7.5
   * - Setup shift SS / TT / FF (ps)
     - 890.0 / 925.7 / 944.2
     - 884.0 / 922.7 / 941.9
     - 884.0 / 922.7 / 941.9
   * - Hold shift SS / TT / FF (ps)
     - 11.1 / 11.8 / 1.1
     - 11.0 / 11.6 / 4.7
     - 11.0 / 11.6 / 4.7
   * - Cell area (um2)
     - 22,629
     - 22,654.5
     - 22,654.5
   * - Placed cells
     - 162,890
     - 158,815
     - 158,815
   * - Wire length (um)
     - 814,727
     - 828,562
     - 828,562
   * - Power at TT (mW)
     - 79.9
     - 85.1
     - 85.1
   * - of it clock tree / sequential / combinational / SRAM estimate (mW)
     - 15.0 / 25.5 / 11.2 / 28.2
     - 20.0 / 25.6 / 11.3 / 28.2
     - 20.0 / 25.6 / 11.3 / 28.2
   * - IR drop (%)
     - 0.65
     - 0.70
     - 0.70
   * - Mean clock arrival at the port registers, SS: clk_core, clk_half, clk_quarter, hclk (ps)
     - 409.7, 404.4, 421.7, 130.6
     - 374.8, 363.6, 355.1, 127.6
     - 374.8, 363.6, 355.1, 127.6

Own checks
----------

Every own check of ``make signoff`` ran on run 19's build, each followed by its bad case, and ``make signoff``
therefore ended with an error, from the clock check alone:

.. code-block:: text

   check-clock-tree (tree)    FAILED at SS (insertion of all three clocks), PASSED at FF
   check-floorplan            PASSED; bad case FAILED: 16, as it must
   check-utilization          PASSED, 55.3% starting utilization; bad case FAILED
   check-vt-share             PASSED, SLVT 4.9% of cells, 5.2% of area; bad case FAILED
   check-engine-depth         PASSED, 7 registers on every store; bad case FAILED
   check-clock-tree (routed)  FAILED at SS (window, clk_core and clk_quarter insertion) and FF (window)
   check-clock-tree-cases     the early SRAM case FAILED (window 237.6 ps), as it must
   report-clock-nets          1,365 clock nets, estimate against extraction
   report-hold-cells          3,470 / 5,710 / 5,954 / 5,954 hold buffers after the tree, shift hold,
                              global routing and in the final database (the 23 ECO cells are named eco_hold)
   check-netlist-reset        PASS, one core reset
   check-netlist-latency      PASS, 108 clk_core cycles in every frame at four alignments
   check-scan-shift           PASS, 16 of 16 chains, 1,664 shifts
   check-netlist-cases        4 of 4 cases DETECTED

Release bars and hand-off
-------------------------

``signoff run signoff/auriga_ubd.toml -D run=r19 --release -j 8`` with an output folder of its own, on run 19's
build after the run:

.. code-block:: text

   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS auriga_ubd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: 3278 s, peak 12.9 GB

The command's release bars do not include the project's own ``clock_tree`` row, which stays open.
``make handoff RUN=r19`` wrote every view from the final database and read each back: HANDOFF PASSED (18.7 min,
4.4 GB). The integration notes carry its sizes and read-back results.

Power and its cause
-------------------

Power at TT rose from 79.9 mW (release 1.1, run 13) to 85.1 mW. ``make report-clock-power`` puts 5.0 mW of it in
the clock tree (15.0 to 20.0 mW) and splits it by domain and part:

.. list-table:: Clock power at TT by domain (mW), release 1.1 against release 1.2
   :header-rows: 1

   * - Domain
     - Run 13 cells
     - Run 13
     - Run 19 cells
     - Run 19
     - of it leaf buffers, run 13 / run 19
   * - clk_core
     - 731
     - 13.50
     - 1,059
     - 18.06
     - 10.93 / 14.92
   * - clk_quarter
     - 241
     - 1.20
     - 400
     - 1.61
     - 0.99 / 1.28
   * - clk_half
     - 32
     - 0.23
     - 29
     - 0.21
     - 0.10 / 0.11
   * - hclk
     - 29
     - 0.11
     - 45
     - 0.14
     - 0.09 / 0.11
   * - Total
     - 1,033
     - 15.04
     - 1,533
     - 20.02
     - 12.10 / 16.41

By part, the leaf buffers went from 771 to 1,172 BUFx16f and from 12.10 to 16.41 mW (internal power 6.34 to
10.57 mW, switching of the leaf nets and sink pins 5.73 to 5.78 mW). The tree levels added 0.47 mW, the dummy
loads 0.12 mW, the far-load and lone-register buffers 0.11 mW, and the cells that drive nets under the
double-spacing rule take 0.19 mW in all. The cause is the fourth structure's leaf clusters of 20 sinks within
15 um (30 within 25 um in run 13), each driven by a BUFx16f. Trial run 20 shows that BUFx8 leaf buffers bring
the tree to about 13.2 mW; that change is for release 1.3.

Clock tree
----------

``make check-clock-tree`` after the tree (placement wires) and after routing (extracted), one corner a session:

.. list-table:: Clock figures (ps), runs 13 and 19
   :header-rows: 1

   * - Figure
     - Target
     - Run 13 tree
     - Run 13 routed
     - Run 19 tree
     - Run 19 routed
   * - Window SS / FF
     - 80
     - 80.1 / 73.3
     - 137.1 / 125.2
     - 71.2 / 62.5
     - 90.9 / 85.4
   * - clk_core insertion SS / FF
     - 350
     - not recorded
     - 464.9 / 307.0
     - 452.7 / 309.8
     - 446.3 / 312.9
   * - clk_half insertion SS
     - 420
     - not recorded
     - 479.9
     - 448.8
     - 407.2
   * - clk_quarter insertion SS
     - 420
     - not recorded
     - 557.9
     - 445.1
     - 432.6
   * - Domain means SS: clk_core, clk_half, clk_quarter
     - none
     - not recorded
     - 442.2, 443.0, 460.4
     - 427.2, 434.9, 409.5
     - 405.1, 395.6, 387.2
   * - Domain means FF
     - none
     - not recorded
     - not recorded
     - 289.0, 285.0, 271.0
     - 272.6, 254.1, 254.6

The window's ends after routing are SRAM clock pins, a clk_half burst buffer at 355.4 ps and a clk_core FFT store
at 446.3 ps (SS). Trial run 20 traces the 20 ps that the window gains from the tree to routing to a few long head
and branch nets, chiefly clk_half's root net, which routes 10 ps faster than its estimate, so clk_half arrives
earlier than the balance set after the tree.

Review row F4 stays kept on run 19's figures. At FF after routing clk_core's mean lies 18.5 ps behind clk_half's
and 18.0 ps behind clk_quarter's. Of the 5,954 hold buffers, sorted by the launch and capture clocks of the worst
hold path through each (run 18's ``make report-hold-crossings`` on the identical final database, FF, 279 on no
timed path):

.. list-table:: Hold buffers by crossing, run 19
   :header-rows: 1

   * - Launch to capture
     - Buffers
   * - clk_core to clk_core
     - 3,285
   * - clk_core to clk_half / clk_quarter
     - 844 / 564
   * - clk_half to clk_core / clk_quarter to clk_core
     - 52 / 136
   * - clk_half to clk_half / clk_quarter to clk_half / clk_quarter to clk_quarter
     - 69 / 63 / 582
   * - hclk to hclk
     - 80

.. list-table:: Hold buffers by stage (``make report-hold-cells``), runs 13, 18 and 19
   :header-rows: 1

   * - Stage
     - Run 13
     - Run 18
     - Run 19
   * - After the tree
     - 8,917
     - 3,470
     - 3,470
   * - After the shift-hold stage
     - 12,212
     - 5,710
     - 5,710
   * - After global routing
     - 12,632
     - 5,954
     - 5,954
   * - ECO
     - none
     - 23
     - 23

The ECO stage added 23 HB1xp67 hold cells, ``eco_hold_1`` to ``eco_hold_23`` (the tool appends a number to each
name), on shift-mode D-pin endpoints of ``u_ddc.sample_frame``, ``u_ddc.newest_frame`` and
``u_report_link.store``, whose worst read -1.7 ps at FF before it, and moved one existing cell (``_173436_``) in
legalization. It found no data or clock pin over its slew limit.

Flow
----

Stage times and peak memory come from the stage logs, and for the stages that run through the flow's ``run``
target (the shift-hold stage and the three ECO passes), which logs no time, from a sampler that read every
process's resident memory each 10 s. Run 13 ran at eight threads, runs 18 and 19 at twelve.

.. list-table:: Stage time and peak memory
   :header-rows: 1

   * - Stage
     - Run 13
     - Run 18
     - Run 19
   * - Synthesis
     - 6.0 min, 0.7 GB
     - 6.2 min, 0.7 GB
     - 5.8 min, 1.0 GB
   * - Floorplan
     - not recorded
     - not recorded
     - 1.4 min, 1.5 GB
   * - Global placement
     - 10.0 min, 2.6 GB
     - 8.1 min, 2.6 GB
     - 8.7 min, 2.6 GB
   * - Placement repair and detailed placement
     - 1.3 min, 1.6 GB (repair)
     - 1.5 min, 1.7 GB (repair)
     - 2.9 min, 1.7 GB
   * - Tree and repair
     - 15.6 min, 3.4 GB
     - 15.6 min, 3.6 GB
     - 14.2 min, 3.6 GB
   * - Shift-hold stage
     - 3 min
     - not recorded
     - 1.9 min, 2.8 GB
   * - Global routing and repair
     - 16.4 min, 4.6 GB
     - 16.6 min, 4.6 GB
     - 15.4 min, 4.6 GB
   * - Detailed routing
     - 44.5 min, 23.0 GB
     - 36.1 min, 23.8 GB
     - 38.2 min, 23.8 GB
   * - ECO, shift pass
     - none
     - not recorded
     - 3.9 min, 4.1 GB
   * - ECO, functional pass (extraction, edits, routing of every net, extraction)
     - none
     - routing 26.8 min, 28.3 GB
     - 47.3 min, 27.9 GB
   * - ECO, shift check pass
     - none
     - not recorded
     - 3.8 min, 4.1 GB
   * - Fill, final report and GDS
     - 5.4 min, 5.2 GB (report)
     - 6.2 min, 5.2 GB (report)
     - 8.5 min, 5.2 GB
   * - Sign-off command (``-j 12``)
     - 34 min (``-j 8``)
     - not recorded
     - 65 min

What failed or went unchecked
-----------------------------

- The own clock check fails after routing, as the pending row says: window 90.9 ps at SS and 85.4 ps at FF
  (limit 80), insertion clk_core 446.3 ps (350) and clk_quarter 432.6 ps (420) at SS. After the tree it fails at
  SS on the insertion of all three clocks (452.7, 448.8 and 445.1 ps).
- ``make report-hold-crossings`` and ``make report-data-nets`` were not run on run 19's build; the final database is
  run 18's byte for byte, and run 18's figures are given.
- The ECO stage's own timing read setup at -3.7 ps and hold at 19.1 ps at SS after its edits, where sign-off read
  +16.4 and 51.4 ps. Trial run 21 finds the causes and splits the stage into one-corner sessions for release 1.3.
