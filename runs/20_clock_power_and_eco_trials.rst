=======================================
Trial Runs 20 and 21: Clock Power, ECO
=======================================

Two trials for release 1.3, run beside release 1.2's run (run 19) on run 18's databases. Trial run 20 rebuilt
run 18's clock tree with smaller leaf buffers, from run 18's placement through global routing; it was not routed.
Trial run 21 ran the restructured ECO stage on run 18's routed database through to GDS. Neither is a release.

Where the clock power goes
--------------------------

``make report-clock-power`` sums the sign-off power table (TT, workload activity) over the cells that drive a
clock, which is the sign-off command's clock group. A cell's switching power is that of the net it drives, so a
leaf buffer's figure holds its leaf net and the sink pins on it. The register's own clock-pin power is in the
sequential group (25.5 mW in run 13, 25.6 mW in run 18).

.. list-table:: Clock power at TT by part (mW), sign-off power tables
   :header-rows: 1

   * - Part
     - Run 13 cells
     - Run 13
     - Run 18 cells
     - Run 18
   * - Leaf buffers (BUFx16f), internal
     - 771
     - 6.34
     - 1,172
     - 10.57
   * - Leaf buffers, switching (leaf nets and sink pins)
     -
     - 5.73
     -
     - 5.78
   * - Tree levels 0 to 6
     - 132
     - 2.48
     - 150
     - 2.95
   * - Tree dummy loads
     - 100
     - 0.21
     - 178
     - 0.33
   * - SRAM branch copies
     - 13
     - 0.18
     - 10
     - 0.16
   * - Far-load and lone-register buffers
     - 0
     - 0
     - 10
     - 0.11
   * - Head cells, trunk and balance chains
     - 17
     - 0.07
     - 13
     - 0.06
   * - Total
     - 1,033
     - 15.04
     - 1,533
     - 20.02

The total holds the leaf buffers' leakage (0.04 and 0.06 mW). Of the 5.0 mW rise, 4.3 mW is in the leaf buffers, nearly all of it their internal power: the clusters of 20
sinks within 15 um, against 30 within 25 um, need 401 more BUFx16f. The cells that drive a net under the
double-spacing rule take 0.19 mW in all, and the six SLVT balance stages 0.01 mW, so neither is worth a change.

Trial run 20: BUFx8 leaf buffers
--------------------------------

A leaf buffer drives at most 20 sinks within 15 um, for which a BUFx16f is far larger than needed. The first
step changed the leaf buffers of run 18's tree in place (``CHECK_EDIT``, no new tree) and measured them after the
tree with placement estimates. The second rebuilt the tree with ``-sink_clustering_buffer BUFx8_ASAP7_75t_SL``
(commit fd8ddbb), which also makes the SRAM branch copies BUFx8, since they copy their leaf buffer.

.. list-table:: After the tree, placement estimates (ps, mW)
   :header-rows: 1

   * - Tree
     - Window SS
     - Window FF
     - clk_core latest SS
     - clk_half latest SS
     - clk_quarter latest SS
     - Clock power TT
   * - Run 18, BUFx16f leaves
     - 71.2
     - 62.5
     - 452.7
     - 448.8
     - 445.1
     - 20.33
   * - Run 18, leaves swapped to BUFx8
     - 73.9
     - 62.6
     - 455.4
     - 448.6
     - 440.9
     - 13.55
   * - Run 18, leaves swapped to BUFx4f
     - 72.2
     - 60.1
     - 453.8
     - 449.6
     - 442.0
     - 11.27
   * - Trial run 20, tree built with BUFx8 leaves
     - 58.3
     - 50.5
     - 447.7
     - 446.7
     - 441.0
     - 13.15

A smaller leaf buffer loads its level-6 net less, so that stage gains what the leaf stage loses, and the
insertion barely moves. The rebuilt tree also narrows the window, since its earliest sink, a clk_half burst buffer
SRAM, now comes 13.6 ps later behind its BUFx8 branch copies (395.1 against 381.5 ps at SS). BUFx8 was taken
over BUFx4f for its drive margin on the clock-pin slew limit, which was not measured on the swapped trees.

Through global routing trial run 20 matched run 18 on every count that decides whether to route: no overflow,
setup repaired to its 20 ps margin, 275 repair buffers against 239 for slew, and fewer hold buffers (1 after the
tree against 81, 2,134 in the shift-mode stage against 2,240, 40 at global route against 104). It was not routed,
since the release run held the machine's memory, so the window after routing is still to be measured.

The ECO stage's own timing
--------------------------

In run 18 the ECO stage read setup at -3.7 ps at SS where sign-off read +16.4 ps on the same build, and hold at
SS at 19.1 ps where sign-off read 51.4 ps. The cause was found with one-change sessions on run 18's final
database and sign-off's own parasitics:

.. list-table:: Worst func slack on run 18's final database (ps)
   :header-rows: 1

   * - Session
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Both corners, constraints read before the parasitics (the ECO stage)
     - -3.7
     - 19.1
     - 186.4
     - 7.5
   * - The same, with on-chip-variation analysis
     - -3.7
     - 19.1
     - 186.4
     - 7.5
   * - Both corners, parasitics read before the constraints
     - 15.6
     - 19.1
     - 204.6
     - 7.5
   * - SS alone, parasitics read before the constraints
     - 16.4
     - 51.4
     -
     -
   * - Sign-off
     - 16.4
     - 51.4
     - 204.7
     - 7.5

Two causes stand. The port budgets count from a register near the domain's mean clock arrival
(``at_mean_arrival``), which the constraints choose when they are read. Read before the parasitics, they chose a
clk_core register that is 50 ps behind the mean once the wires are in, so the ``rpt_ready`` input budget lost
about 20 ps. And with both corners loaded in one session, clk_half's whole tree took the fast corner's delays at
SS (its clk_core pin 2.4 ps, its multiplexer 32.3 ps, against 5.8 and 50.2 ps on clk_core's own path), so a
clk_half SRAM path read 19.1 ps of hold at SS, where SS alone reads 51.4.

The stage is therefore split into sessions of one corner each (``flow/eco.tcl``, commit fd4ee6f): an
extraction, four lists (func and shift, SS and FF) that read the parasitics before the constraints, and an edit
session that reads the lists, edits, routes and needs no timing. A later round runs only for a miss.
``make eco-finish`` then puts the fill on the ECO's database, so ``5_2_route.odb`` stays as routed.

Trial run 21: the restructured stage on run 18's routed database
----------------------------------------------------------------

``make eco-finish RUN=t20eco NUM_CORES=3`` on a copy of run 18's routed database (``5_2_route_main.odb``), beside
the release run:

.. code-block:: text

   round 1 func SS: hold worst 53.6 ps, setup worst 18.7 ps
   round 1 func FF: hold worst 8.0 ps, setup worst 207.1 ps
   round 1 shift FF: hold worst -1.7 ps, setup worst 942.0 ps
   round 1: 0 slew nets, 0 clock pins, 23 hold endpoints
   48 nets to route; 159233 more nets routed again from their guides
   round 2 func SS: hold worst 51.4 ps, setup worst 16.4 ps
   round 2 func FF: hold worst 7.5 ps, setup worst 204.7 ps
   round 2 shift SS: hold worst 11.0 ps, setup worst 884.0 ps
   round 2 shift FF: hold worst 4.7 ps, setup worst 941.9 ps

The first round placed the same 23 hold cells as run 18's and run 19's stage. After them the second round's lists
read every worst slack exactly as sign-off read it on run 19 (func SS setup +16.4 and hold +51.4 ps, FF +204.7 and
+7.5 ps, shift FF hold +4.7 ps), where the old stage read -3.7 and 19.1 ps at SS. The second round listed two
shift-mode endpoints within the 5 ps hold margin and no miss, so it made no edit. ``5_2_route.odb`` kept its
checksum, and the fill, final report and GDS ran from ``5_2_eco.odb``.

.. list-table:: ECO sessions of trial run 21 (``5_2_eco_times.log``), three threads
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - Extraction, round 1 / round 2
     - 1.8 / 1.1 min
     - 1.3 GB
   * - Four lists, in parallel, round 1 / round 2
     - 3.4 / 2.2 min
     - 2.7 GB each
   * - Edit and routing of every net, round 1
     - 114.1 min
     - 23.3 GB

The edit session ran at three threads beside the release run; the old stage's functional pass, its routing
included, took 47.3 min at twelve threads in run 19. Its peak of 23.3 GB is below the old functional pass's 27.9
GB, which held both corners' timing in the routing session. ``signoff run signoff/auriga_ubd.toml -D run=t20eco
--only slack,electrical,clocks,drc,lvs`` on the trial's final database, with a folder of its own, passed all five
(SIGNOFF PARTIAL, the other checks not run), with the same slacks as run 19 in both modes at SS, TT and FF.
Routing, IR, power and the rest were not run on it.
