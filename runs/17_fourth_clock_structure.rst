======================================
Run 17: Fourth Clock Structure
======================================

Run 17 is ``make signoff RUN=r17 NUM_CORES=8`` in a clean clone of commit fb118d2, in one go: synthesis,
floorplan with the M7 supply pins, placement, the fourth clock structure, shift-mode hold, routing with the clock
nets on M5 to M7, fill, GDS, ``signoff run signoff/auriga_ubd.toml -D run=r17 -j 8 --record`` and every own
check. Its build folder is ``build/flow/r17``. The sign-off command gave SIGNOFF FAIL on three small misses
(below), so run 17 is not a release, and release 1.1 (run 13) stays the current one. Trials 14 to 16 ran the
tree stage on run 13's placement while the structure was written.

What changed against run 13
---------------------------

- Clock nets are routed on M5 to M7 (``flow/route_layers.tcl`` ahead of global routing), the layers that the
  tree is estimated on, and the tree builder puts its upper half of levels on a double-spacing rule
  (``-apply_ndr half``), which the script gives to the head nets too.
- No tree buffer is moved. A tree buffer with three or more loads, over 250 um of wire to them and their centre
  over 30 um away, drives one wire to a new BUFx16f at that centre (five in trial 16, five in run 17).
- Leaf clusters of 20 sinks within 15 um, against 30 within 25 um.
- The divided clocks' balance stages stand between the multiplexer and the BUFx16f; every balance stage is an
  SLVT BUFx2; clk_core is made not ahead of the divided clocks; the domain that holds the earliest sink takes a
  stage while it stays inside the window.
- Hold repair after the tree and in the shift-hold stage may take HB1xp67 to HB4xp67 (RVT).
- The supply pins are M7 straps (a pair every 10.8 um) joined to the M6 straps at the V6 cut pitch, and the
  hand-off abstract leaves them open.
- ``make report-clock-nets`` prints each clock net's estimated and extracted delay after routing.

Flow
----

Stage times at eight threads: synthesis 6 min, floorplan 1.5 min, placement 13 min, trees 17 min, global routing
with repair 17 min, detailed routing 90 min (45 min in run 13, peak memory 47 GB against about 23 GB), final
report 7 min; the sign-off command 32 min. The cause of the doubled detailed-routing time and memory was not
found; trial 16's detailed routing on run 13's placement showed the same growth and was ended by the memory limit
when it ran beside run 17.

.. code-block:: text

   tree      clk_core late 344.4, clk_quarter late 425.1 ps at SS before the balance (trial 16)
   balance   clk_core 5 stages, clk_half 4, clk_quarter 0 (run 17)
   repair    after the tree 2,610 hold buffers, setup +26.4 ps, hold +10.0 ps (run 17)
   shift hold  3,065 hold buffers
   global route  97 hold buffers; no overflow
   detailed route  0 violations after 64 iterations at most, 0 antenna violations

Sign-off
--------

The sign-off command passed 25 checks and failed three: slack, electrical and clocks. Each miss is small and
lies where the flow's estimates stop at global routing.

- Hold at FF, -2.0 ps on one endpoint in both modes, ``u_fft_engine.result_start_frame[21]`` to the scan input
  of ``u_ddc.u_cic.lane_at[17]``.
- Slew: 46 pins over 0.32 ns at SS (53 at TT, 87 at FF), worst 0.369 ns at SS, on net16342, a placement buffer
  (BUFx10 LVT) driving 107 loads, and a few nets like it. Global routing repaired slew with a 20% margin on its
  estimate, which this net's routed wire exceeded.
- Clock-pin slew: 2 of 22,551 clock pins over 60 ps at TT (80.8 ps), in the FFT butterfly.

No ECO stage ran in run 17 (see the ECO trial below). The figures below are run 17's; run 13's are from its recorded sign-off.

.. list-table:: Sign-off, run 13 against run 17
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 17
   * - setup, func SS / TT / FF
     - +25.8 / +161.5 / +223.3 ps
     - +21.0 / +144.5 / +208.6 ps
   * - setup, shift SS / TT / FF
     - +890.0 / +925.7 / +944.2 ps
     - +887.2 / +924.3 / +943.1 ps
   * - hold, func SS / TT / FF
     - +53.9 / +28.5 / +1.1 ps
     - +48.6 / +19.0 / -2.0 ps
   * - hold, shift SS / TT / FF
     - +11.1 / +11.8 / +1.1 ps
     - +25.3 / +17.3 / -2.0 ps
   * - pins over the slew limit at SS
     - 0
     - 46
   * - clock pins over 60 ps at TT
     - 0
     - 2 (80.8 ps)
   * - static IR drop, VDD / VSS
     - 0.65% / 0.54% (M6 pins)
     - 0.73% / 0.67% (M7 pins)
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - cell area (sign-off)
     - 22,629 um2
     - 22,450 um2
   * - power at TT, workload
     - 79.9 mW
     - 84.8 mW

ECO trial
---------

``flow/eco.tcl`` (``make eco``) was written after run 17 and tried on a copy of its routed database. It extracts
the routed wires, times both corners in each mode and finds by query every data pin over 304 ps (0.32 ns less
5%), every clock pin over 60 ps at SS and every hold endpoint within 5 ps at either corner in either mode. On run
17 it found the two nets with 98 pins over the limit (net16342, fanout 107, and net12428, fanout 84), the two
clock pins (86.3 and 71.3 ps at SS) and four hold endpoints, and fixed them with 10 cells: a BUFx6f SLVT in front
of the far loads of each net, a BUFx4f SLVT ahead of each clock pin and an HB1xp67 ahead of each hold pin. Legal
placement moved three cells, and incremental global routing took the 27 changed nets. ``detailed_route`` on that
database then grew as a full routing does (44 GB at 20% of its first iteration at 12 threads, against 28 GB
at that point in run 17 at eight) and was stopped, because a full routing, the finish stage and the sign-off
would not end within the session. So no figure after the ECO exists. The session read a SPEF into the slow corner
only until each corner was given its own ``read_spef -corner``; with that it reproduced sign-off's slews and hold
slack.

Own checks and hand-off
-----------------------

.. list-table:: Own checks of run 17
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets
     - pass on run 17's placement; every bad case reported
   * - utilization, SLVT share, engine read to write-back
     - pass: 55.3%, SLVT 4.9% of cells and 5.2% of cell area, 8 clk_core cycles; every bad case reported
   * - four-state reset, frame latency, scan shift on the final netlist
     - pass: no control output unknown; 27 clk_quarter at all four alignments; 16 chains, 1,664 shifts; every
       bad case detected
   * - clock tree after the tree and after routing
     - fail at SS (window and insertion, below), pass at FF; the bad case is reported

``make handoff RUN=r17`` wrote the views from run 17's final database and read each back: HANDOFF PASSED. The
abstract's M7 blockage was cut around the 54 supply pins (27 for each net, 163 rectangles), and its read-back
found every supply pin free of blockages.

Clock trees
-----------

The routed layout of run 17 is in ``runs/17_layout_routed.png`` (the M7 supply straps run north to south), and
its clock trees in ``runs/17_clock_tree_routed.png``, drawn by ``scripts/clock_tree_dump.tcl`` and
``scripts/clock_tree_picture.py`` from the final database.

The project's clock check after the tree (``4_cts.odb``) and after routing (extracted) gave the figures below.
After routing every FF figure is met, and at SS clk_half's insertion is met, clk_quarter's misses by 1.8 ps,
clk_core's by 82.3 ps and the window by 7.0 ps.

.. list-table:: Own clock check, run 13 against run 17 (ps)
   :header-rows: 1

   * - Figure
     - Limit
     - Run 13 tree
     - Run 13 routed
     - Run 17 tree
     - Run 17 routed
   * - window SS / FF
     - 80
     - 80.1 / 73.3
     - 137.1 / 125.2
     - 78.4 / 67.4
     - 87.0 / 75.7
   * - insertion clk_core SS / FF
     - 350
     - 472.8 / 311.1
     - 464.9 / 307.0
     - 442.2 / 304.0
     - 432.3 / 299.1
   * - insertion clk_half SS / FF
     - 420
     - 488.2 / 302.5
     - 479.9 / 300.3
     - 430.2 / 284.9
     - 396.3 / 258.6
   * - insertion clk_quarter SS / FF
     - 420
     - 513.1 / 347.3
     - 557.9 / 389.1
     - 423.5 / 290.1
     - 421.8 / 285.8
   * - clk_quarter skew SS
     - 80
     - 74.0
     - 117.2
     - 48.6
     - 63.0
   * - port registers from their mean, SS
     - 25
     - 11.8
     - 11.2
     - 18.7
     - 19.1

The tree columns come from the check on each run's tree-stage database. Routing now lowers the insertion instead of raising it: the clock nets lie on M5 to M7, whose M6 and M7
wires have less resistance than the M5 estimate.

The latest sinks after routing at SS, stage by stage:

.. code-block:: text

   clk_core     pin buffer 27.1, multiplexer 55.9, core buffer 20.5, five balance stages 87.5,
                five H-tree levels 143.8 (the fifth 43.0), branch 40.9, SRAM branch copy 52.9, pin 3.7: 432.3
   clk_half     pin buffer 27.1, multiplexer 55.9, divider flop 68.9, OAI21 21.0, four balance stages 76.5,
                BUFx16f 22.0, tree root 39.5, branch 22.4, buffer at the loads 27.5, leaf 33.4, pin 2.0: 396.3
   clk_quarter  pin buffer 27.1, multiplexer 55.9, divider flop 67.0, OAI21 27.6, BUFx16f 28.2,
                four H-tree levels 100.9, branch 22.8, buffer at the loads 61.4, leaf 29.3, pin 1.5: 421.8

Against the stage budget, clk_core's balance chain costs 87.5 ps against 40, and its latest sink, an FFT
store's clock pin, hangs from an SRAM branch copy that costs 56.6 ps with the pin against the 30 ps leaf stage;
clk_quarter's buffer at the loads costs 61.4 ps, the wire from its
branch buffer 63 um away. The window's ends are both SRAM clock pins: a burst buffer on clk_half at 345.2 ps and
an FFT store on clk_core at 432.3 ps.

``make report-clock-nets`` compared each of the 1,355 clock nets' stage delay (driver cell and worst wire, late,
no derate) on the tree's M5 estimate with the routed, extracted figure at SS. The ten largest differences:

.. code-block:: text

   clk_core    level 14 clknet_6_24_0       fanout 13  estimated 45.6  extracted 67.4  +21.7 ps
   clk_quarter level 11 clknet_5_18_0       fanout  5  estimated 42.4  extracted 56.1  +13.7 ps
   clk_quarter level 10 net16724            fanout  1  estimated 38.4  extracted 48.5  +10.1 ps
   clk_quarter level 10 net16725            fanout  1  estimated 32.4  extracted 42.3   +9.9 ps
   clk_half    level  9 clk_half_tree       fanout  3  estimated 44.9  extracted 35.2   -9.7 ps
   clk_core    level 15 clknet_leaf_219     fanout 16  estimated 31.9  extracted 41.5   +9.6 ps
   clk_core    level 12 clknet_3_4_0        fanout  2  estimated 28.7  extracted 38.0   +9.4 ps
   clk_core    level 14 clknet_6_39_0       fanout 13  estimated 44.1  extracted 51.5   +7.4 ps
   clk_quarter level 11 clknet_5_19_0       fanout  6  estimated 35.6  extracted 42.2   +6.7 ps
   clk_core    level 14 clknet_6_21_0       fanout 16  estimated 56.3  extracted 49.8   -6.5 ps

On run 13's routed database the same report gave +23.1 ps as its largest difference, and clk_quarter's upper
nets added about 47 ps along that domain's latest path. In run 17 the window grew from 78.4 ps after the tree to
87.0 ps after routing, against 80.1 to 137.1 ps in run 13.

Hold cells, area and power
--------------------------

``make report-hold-cells`` counts the resizer's hold buffers in each stage's database.

.. list-table:: Hold buffers, run 13 against run 17
   :header-rows: 1

   * - Stage
     - Run 13
     - Run 17
   * - after the tree
     - 8,917 (BUFx2)
     - 2,610 (HB4xp67, 6 BUFx2)
   * - after the shift-hold stage
     - 12,212
     - 5,675
   * - after global routing and in the final database
     - 12,632 (920.9 um2)
     - 5,772 (585.3 um2)

The hold buffers are 46% of run 13's count and 64% of its area. The sign-off cell area fell by 179 um2. Power
at TT rose from 79.9 to 84.8 mW: from the sign-off's per-instance power, the clock tree (clock buffers, balance
and branch cells) takes 20.0 mW against 15.1 mW, since the smaller leaf clusters need 1,588 clock cells against
1,095, while the hold buffers take 0.24 mW against 0.39 mW.

Trials on run 13's placement
----------------------------

Trials 14 to 16 ran the tree, shift-hold and global-routing stages on run 13's placement (``3_place.odb``) with
the structure as it was being written. Trial 14 was stopped during global routing once trial 15 had shown the
better clusters.

.. list-table:: Tree-stage trials 14 to 16, SS after the tree
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 14
     - clock nets on M5 to M7 with the double-spacing rule; no tree buffer moved; divided balance ahead of the
       BUFx16f; SLVT balance stages; clk_core not ahead of the divided clocks; HB hold buffers; clusters 30 within
       25 um
     - clk_quarter latest sink 479.5 ps before the balance; window 116.1 ps after it (405.1 to 521.2)
   * - 15
     - 14 with clusters of 20 within 15 um
     - clk_quarter latest sink 438.3 ps; window 86.0 ps SS and 79.3 ps FF; insertion 459.0, 438.1, 467.9 ps;
       clk_quarter's latest leaf stage 78.9 ps behind a branch buffer that drove seven loads over 442 um;
       2,962 hold buffers after the tree, 6,000 after shift hold, 6,086 after global routing
   * - 16
     - 15 with far tree buffers buffered at their loads and the earliest domain delayed while it stays inside
       the window
     - clk_quarter latest sink 425.1 ps; window 65.4 ps SS and 57.4 ps FF; insertion 447.7, 447.3, 437.4 ps;
       clk_quarter's leaf stage 27.7 ps; 2,787 hold buffers after the tree, 5,768 after shift hold, 5,982 after
       global routing; setup +19.7 ps and no overflow at global routing

Open
----

- Sign-off: hold -2.0 ps at FF on one endpoint, 46 data pins over the slew limit at SS and 2 clock pins over
  60 ps at TT. ``make eco`` finds and fixes them on the routed database, but its detailed routing costs a full
  routing and has not been run to the end (ECO trial above).
- Clock targets at SS after routing: clk_core insertion 432.3 ps (350), clk_quarter 421.8 ps (420), window
  87.0 ps (80). The divided clocks start about 100 ps behind clk_core, and clk_core is delayed to meet them.
- Power rose by 4.9 mW in the clock tree with the smaller leaf clusters.
- Detailed routing took twice run 13's time and memory; the cause was not found.
- ``signoff run signoff/auriga_ubd.toml -D run=r17 -j 8 --release`` on run 17's build gave SIGNOFF FAIL with
  the same three checks failing (slack, clocks, electrical) and 26 passing, record included; it named no other
  bar.
