=================================
Run 13: Third Full Pass (make signoff)
=================================

Run 13 is ``make signoff RUN=r13 NUM_CORES=8`` in a clean clone of commit 7463aa5, in one go: synthesis,
floorplan, placement, trees, the new shift-mode hold stage, routing, fill, GDS, ``signoff run
signoff/auriga_ubd.toml -D run=r13 -j 8 --record`` and every own check with its bad cases. Its build folder is
``build/flow/r13``. Trials 11 to 13 ran the tree stage on run 07's placement while the changes were written; their
figures are below.

What changed against run 07
---------------------------

- ``flow/shift_hold.tcl`` (``make shift-hold``, run by ``make cts``): a session of its own reads the shift-mode
  constraints that sign-off reads, with both corners loaded, and repairs hold with 20 ps of margin on placement
  wires. Its database replaces the tree stage's as the input of global routing. The functional stages time the
  scan inputs with a bound and no hold check, so nothing had repaired shift hold before.
- Shift-mode balance chains of BUFx4f SLVT in place of BUFx2 RVT, which scaled less from SS to FF than the trees
  (design review K5).
- The tree builder moves the buffer that drives a divided tree to that tree's centre; in run 07 the clk_half
  buffer stood about 105 um from its OAI21x1 multiplexer. Both divided buffers now go back beside their
  multiplexers after the tree.
- The clock multiplexers' select and scan inputs from the ``scan_mode`` and ``scan_clk`` gates near the north
  pins, which the resizer takes for constants under case analysis, get BUFx4f chains, one for each 50 um.
- ``constraints/shift.sdc``: ``rst_core_n`` keeps the functional one-period bound and has no hold check.
- ``SETUP_SLACK_MARGIN`` 20 ps, ``SLEW_MARGIN`` 20% and ``CAP_MARGIN`` 10%, from run 07's loss from global route
  to extraction (27 ps of setup on the twiddle ROM path; fanout-80 nets at 360 to 370 ps of slew).
- Committed after run 07 and first routed here: the store channel from the placed stores and the floorplan check's
  stack gap (b956dab), far SRAMs on branches from the domain root and tree buffers moved to their loads (b3b2924).

Flow
----

Stage times at eight threads: synthesis 6 min, global placement 10 min, trees 16 min, shift hold 3 min, global
routing with repair 16 min, detailed routing 45 min, final report 5 min.

.. code-block:: text

   tree      clk_core 315.9, clk_half 344.3, clk_quarter 400.9 ps mean at SS before the balance
   balance   clk_core 5 buffers, clk_half 2, clk_quarter 1: means 447.5, 458.9, 459.1 ps at SS
   shift     clk_core 609.3, clk_half 600.7, clk_quarter 603.9, hclk 608.7 ps at SS;
             365.4, 348.4, 364.8, 366.4 ps at FF
   repair    after the tree 8,917 hold buffers (1,717 endpoints), setup +26.1 ps, hold +10.0 ps
   shift hold before: -54.1 ps at SS (59 endpoints), -37.0 ps at FF (126); 3,295 hold buffers; after +33.2, +19.0
   global route  repair_design 69 buffers in 40 nets, 420 hold buffers; no overflow
   detailed route  0 violations, 0 antenna violations

Sign-off
--------

The first sign-off of run 13 (inside ``make signoff``) passed every check and failed only on three rows of the
pending list under which nothing failed any more: slack, electrical and clocks ("nothing fails under the pending
row ...: remove the row"). Those rows and the floorplan row were removed, and the sign-off command was run again
on the same build (``signoff run signoff/auriga_ubd.toml -D run=r13 -j 8 --record``, 34 minutes at eight
threads, same commit otherwise). It gave SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record were not applicable. ``runs/signoff.csv`` holds its figures, and Run 13 Reports its worst
paths.

.. list-table:: Sign-off, run 07 against run 13
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 13
   * - func setup, worst corner
     - -27 ps at SS, 6 endpoints
     - +25.8 ps
   * - hold, worst of both modes and three corners
     - shift -77 ps at SS, -31 at TT, -64 at FF
     - +1.1 ps
   * - pins over the slew limit at SS
     - 135
     - 0
   * - clock pins over 60 ps slew at TT
     - 1 (210.8 ps)
     - 0
   * - RTL-to-netlist match
     - passes, 16 of 69,494 points by random cycles
     - the same
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - power at TT
     - 79.8 mW
     - 79.9 mW
   * - cells after synthesis
     - 158,267
     - 158,267

Own checks
----------

.. list-table:: Own checks of run 13
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets
     - pass on run 13's placement; every bad case reported
   * - utilization, SLVT share, engine read to write-back
     - pass; every bad case reported
   * - four-state reset, frame latency, scan shift on the final netlist
     - pass: no control output unknown after one core reset; 27 clk_quarter (108 clk_core) at all four
       alignments; 16 chains, 22,549 flops, 1,664 shifts; every bad case detected
   * - clock tree after the tree and after routing
     - fail: window and insertion (below); the bad case is reported

Clock trees
-----------

.. code-block:: text

   final SS clk_core    16164 sinks  mean  442.2  early  420.8  late  464.9  skew  44.1 ps
   final SS clk_half      232 sinks  mean  443.0  early  435.4  late  479.9  skew  44.5 ps
   final SS clk_quarter  5561 sinks  mean  460.4  early  440.8  late  557.9  skew 117.2 ps
   final SS window over clk_core, clk_half and clk_quarter 137.1 ps (420.8 to 557.9)
   final SS port registers 98  mean  443.9  early  432.7  late  452.9  from mean  11.2 ps
   final FF window over clk_core, clk_half and clk_quarter 125.2 ps (263.8 to 389.1)
   final FF port registers 98  mean  285.4  early  275.1  late  294.2  from mean  10.2 ps
   cts   SS window 80.1 ps (433.1 to 513.1), FF 73.3 ps

The stage table of the latest clk_quarter sink after routing (SS): pin buffer 26.7, multiplexer +57.1, divider
flop +66.0, OAI21 multiplexer +26.5, BUFx16f +29.4, two balance buffers +37.2 and +31.5, four H-tree levels
+24.3, +40.1, +26.7, +25.7, then one branch buffer +85.5 and its leaf +74.5 ps. That branch (``clkbuf_4_8__f``,
moved 50.5 um to the centre of its seven loads by the tree script) and its leaf make the window's late end; the
rest of clk_quarter lies within 440.8 to about 480 ps. clk_core's latest sink: pin buffer, multiplexer and core
buffer 104.1 ps, five balance buffers 131.3 ps, six tree levels and the leaf 229.5 ps.

Trials on run 07's placement
----------------------------

.. list-table:: Tree-stage trials 11 to 13
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 11
     - SLVT shift chains; ``scan_mode`` freed for ``repair_design`` only; margins
     - shift means within 10 ps at SS and FF; the functional balance chased (clk_core 7 buffers, means 504, 488,
       466 ps at SS) and repair added 9,727 hold buffers; stopped at global routing
   * - 12
     - 11 without freeing ``scan_mode``; divided buffers back at their multiplexers; far multiplexer inputs
       buffered
     - clk_half before the balance 346.8 ps (416.7 in trial 11); balance means 450, 462, 462 ps; 9,184 hold
       buffers, 360 of them on the burst buffers' inputs (core-to-clk_half crossings); shift hold found -53.3 ps
       at SS and -20.8 ps at FF and took 3,831 buffers
   * - 13
     - 12 with the divided buffers moved before the SRAM branches and clk_core made the latest domain
     - one BUFx2 behind the clk_half buffer cost 120 ps, and the balance ended near 490 ps; stopped after the
       balance. A change that put the divided clocks' delays ahead of their buffers was committed (1f2a4d4)
       while run 13 ran, and reverted (539e722) before any tree was built with it

The shift-hold stage was first run on run 07's tree: it found -97.3 ps at SS (161 endpoints) and -53.4 ps at FF
(536), as sign-off had reported for run 07, and left +12.8 and +20.0 ps with 5,331 buffers. In a debug session on
trial 12's tree, one more BUFx2 at clk_core's root moved clk_core's mean from 453.2 to 477.9 ps and left clk_half
(464.4) and clk_quarter (463.4) unchanged, so the balance buffers do not couple the domains; the chase comes from
the large first stage on the divided roots.

Open
----

- The clock window (137.1 / 125.2 ps after routing) and the insertion limits. The window's late end is one
  clk_quarter branch; the insertion is the common part ahead of the trees (104 ps for clk_core, 206 ps for
  clk_quarter) plus about 130 ps of balance buffers that bring clk_core to the divided clocks.
- Hold buffers: 8,917 after the tree, 3,295 in shift mode and 420 at global route, mostly on crossings from
  clk_core into the divided domains and on scan inputs; hold at sign-off is +1.1 ps.
- Not run on run 13: ``make handoff`` and ``signoff run --release``.
