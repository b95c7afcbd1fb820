====================================================
Run 04: Placement Met at 1.0 GHz and the First Trees
====================================================

The RTL of commit 5a15156 (DDC and lane stages split) went through synthesis,
floorplan and placement (``make synth floorplan place RUN=r04``, eight
threads, 33 minutes) on the unchanged outline of ``flow/outline.mk``. The
synthesized netlist has 157,491 cells, and the starting utilization over the
placeable area is 55.1% (``make check-utilization``), inside the 54 +- 3%
band. The placement check met every clock at SS with scan flops, uncertainty
and 5% OCV in:

.. code-block:: text

   [INFO FLW-0949] clk_core     WNS      0.0 ps  TNS        0.0 ps       0 failing endpoints
   [INFO FLW-0949] clk_half     WNS      0.0 ps  TNS        0.0 ps       0 failing endpoints
   [INFO FLW-0949] clk_quarter  WNS      0.0 ps  TNS        0.0 ps       0 failing endpoints
   [INFO FLW-0949] hclk         WNS      0.0 ps  TNS        0.0 ps       0 failing endpoints

The least clk_core slack is +30.7 ps, inside the engine's envelope square
(``u_fft_engine.g_envelope[1].u_square``), followed by +39.8 ps from
``rpt_ready`` into the report link and +46.8 ps on the ``bp_bin`` outputs.

.. list-table:: Placed timing at SS
   :header-rows: 1

   * - Run
     - RTL
     - clk_core WNS (ps)
     - clk_quarter WNS (ps)
     - Failing endpoints
   * - 02
     - a652064
     - -378.2
     - -584.5
     - 332
   * - 03
     - e2d8077
     - -158.5
     - met
     - 140
   * - 04
     - 5a15156
     - met (+30.7)
     - met
     - 0

Own checks on the placed database: SLVT 4.0% of cells and 3.2% of area; the
engine's store read reaches the write data through 7 registers, 8 clk_core
cycles with the macro's read; the netlist frame latency is 27 clk_quarter in
every frame at all four alignments; sixteen chains shift (1,619 to 1,620 flops
in chains 0 to 9, 229 in chain 10, 599 in chain 11 and 1,398 in chains 12 to
15, 22,611 flops). The four-state reset check failed: ``rpt_valid``,
``bp_valid`` and ``hreadyout`` stay unknown after one core reset from an
unknown start, because ``clkgen`` clears its divider only in the first two
cycles of a reset, which an unknown state cannot tell.

Clock trees
-----------

The project's clock script (``flow/cts_prepare.tcl`` and
``flow/cts_finish.tcl``) took five tries on this placement, each stopped by
the first of these findings:

- Synthesis maps each clock multiplexer to AO21x1, which gave 371 ps of slew
  and 184 ps of delay on the clk_core root. The multiplexers now take AO21x2
  SLVT, the divided clocks' buffers BUFx16f SLVT, and the core and hclk
  buffers, which placement had removed, are put back after the tree.
- Balanced with the 16,000 clk_core leaves, the divider flops started the
  divided trees a whole insertion late (clk_quarter 1,032 ps). They are taken
  off the tree and clocked behind the core buffer, moved with the divided
  clocks' multiplexers and buffers to the core multiplexer, and made
  SDFHx4 SLVT.
- The tree builder skips a net already driven by a clock buffer, and
  ``insert_buffer`` crashes without a name (signal 11 in makeNewName); the
  buffers are now inserted after the tree and always named.
- Delaying the whole clk_core root also delayed the divider, so the balance
  loop chased itself. The chain now feeds the tree's root buffer alone.
- The divider flops, a tree ahead of the clk_core registers that read them,
  left hold at -276 to -347 ps on ``core_phase`` and two scan neighbours.
  Delay chains sized from their own slack are built in the database, since
  those nets are dont_touch.

After the tree the project's check (``make check-clock-tree``, one corner
loaded per session) read:

.. code-block:: text

   cts SS clk_core    16193 sinks  mean  578.3  early  563.2  late  630.1  skew  66.9 ps
   cts SS clk_half      232 sinks  mean  570.7  early  557.2  late  629.2  skew  71.9 ps
   cts SS clk_quarter  5592 sinks  mean  561.0  early  543.6  late  585.3  skew  41.7 ps
   cts SS window over clk_core, clk_half and clk_quarter 86.5 ps (543.6 to 630.1)
   cts SS port registers 100  mean  579.8  early  571.3  late  602.3  from mean  22.4 ps
   cts FF window over clk_core, clk_half and clk_quarter 71.3 ps (332.2 to 403.5)
   cts FF port registers 100  mean  346.9  early  338.4  late  367.9  from mean  21.1 ps

The window is 6.5 ps over at SS and met at FF, and the port registers are
within 25 ps at both. Insertion misses: the divider stage (core multiplexer,
core buffer, divider flop, inverter, multiplexer and BUFx16f, about 300 ps at
SS) and the clk_quarter tree (six levels, about 210 ps) put clk_quarter at
561 ps, and clk_core is delayed to meet it, against limits of 350 and 420 ps.
The flow's own session with both corners loaded reads the divided clocks at
FF about 140 ps late, because it takes the slow latency up to the divider;
its hold repair therefore chased crossing violations that the one-corner
check does not show (worst -173.6 ps in the flow, against a 71.3 ps window).

Setup after the tree and repair: worst slack +4.7 ps at SS. Global routing
first spent its extra iterations on ``scan_en``, which the resizer had left
driving all 22,612 scan flops because the functional case analysis holds it
constant; once buffered after the tree (2,110 buffers), global routing
finished with no overflow, M2 at 44.6% and 1,070,327 um of wire.
