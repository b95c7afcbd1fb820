=======================================
Trial Runs 20 and 21: Clock Power, ECO
=======================================

Two trials for release 1.3, run beside release 1.2's run (run 19) on run 18's databases. Trial run 20 rebuilt
run 18's clock tree with smaller leaf buffers, from run 18's placement through global routing. Trial run 21
ran the restructured ECO stage on run 18's routed database. Neither is a release, and neither was routed to the
end with the tree of trial run 20.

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

The stage is therefore split into sessions of one corner each (``flow/eco.tcl``): an extraction, four lists
(func and shift, SS and FF) that read the parasitics before the constraints, and an edit session that reads the
lists, edits, routes and needs no timing. On run 18's routed database the four lists took 2.6 to 2.9 min and
2.7 GB each, the extraction 1.2 min, and they found the 23 shift-mode hold endpoints at FF that run 18's stage
mended (worst -1.7 ps), with func setup at SS read at +18.7 ps before the ECO.

The window after routing
------------------------

In run 18 the window grew from 71.2 ps after the tree to 90.9 ps after routing at SS (62.5 to 85.4 ps at FF).
``make report-clock-nets`` on run 18's final database, with sign-off's SS parasitics, puts the placement estimate
of each clock net close to its extracted delay: the 1,178 leaf nets differ by +0.5 ps on average (-3.9 to +3.7),
the tree nets of levels 5 and 6 by -0.8 ps, the SRAM branch copies by -0.6 ps. The differences that move the
window sit on a few long nets at the heads and on the far-load branches:

.. list-table:: Clock nets whose estimate and extraction differ most, run 18, SS (ps)
   :header-rows: 1

   * - Net
     - Clock
     - Loads
     - Estimated
     - Extracted
   * - clknet_5_18_0_clk_quarter_tree (branch to a far-load buffer)
     - clk_quarter
     - 6
     - 45.9
     - 70.8
   * - clknet_5_16_0_clk_quarter_tree (branch to a far-load buffer)
     - clk_quarter
     - 5
     - 38.5
     - 52.8
   * - clknet_3_4_0_u_clkgen.clk_core_muxed
     - clk_core
     - 2
     - 28.7
     - 40.8
   * - clk_core_trunk (pin buffer to the root)
     - all
     - 1
     - 53.9
     - 42.2
   * - clk_half_tree (clk_half's root net)
     - clk_half
     - 3
     - 44.8
     - 34.5

The trunk and the clk_core multiplexer are shared by every domain, so their 14 ps leaves the window alone. The
clk_half root net, routed under the double-width rule on the upper layers, comes 10 ps faster than its M5
estimate, and clk_half's sinks then arrive 39 ps earlier than after the tree, against 22 ps for clk_core and
clk_quarter. The domain balance, set on estimates in the tree stage, is lost by that much, and a clk_half burst
buffer SRAM becomes the window's early end (355.4 ps). The late end is a clk_core FFT store SRAM (446.3 ps) behind a
level-4 net that routed 6 ps slower than estimated and an SRAM branch copy of 49 ps. Not tried here: estimating
the ruled head nets on their routed layers in the tree stage, or setting the balance chains again on the
extracted tree in the ECO stage.
