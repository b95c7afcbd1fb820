====================================================
Run 06: Clock Structure Trials on Run 04's Placement
====================================================

Run 05 left the clock window at 154.6 ps (SS) after routing and clk_core's
insertion at 681 ps against 350. Its stage table showed where the time went,
at SS after the tree (``check_clock_tree`` stages, late OCV):

.. code-block:: text

   clk_core (in)                               74.3   port driving 26 fF of trunk to the multiplexer
   _282490_ AO21x2 (core multiplexer)          27.3
   u_core_buffer BUFx16f                       26.7
   clkbuf_balance_clk_core_* BUFx2 x 9        238.6   matching the divided clocks
   clkbuf_0 .. clkbuf_6 (7 levels)            170.1
   clkbuf_leaf_361                             61.9   -> 599.1 at the clock pin's driver
   clk_quarter: core buffer -> divider flop    39.2   divider 90 um from the core buffer
                SDFHx4 CLK -> QN               59.1
                INVx1                          17.7
                AO21x2 (quarter multiplexer)   55.5   driving 22 fF to a buffer 88 um away
                BUFx16f                        75.1

The divider stage cost 246 ps between the core buffer and the divided
tree's root, and clk_core carried a 240 ps chain to match it.

Structure tried
---------------

The trials took run 04's placed database (3_place.odb of commit dd98eb6)
with the divider flops rebuilt as DFFHQx4 (``flow/divider_flops.tcl``) and
ran the tree stage with the new ``cts_prepare.tcl`` and ``cts_finish.tcl``:

- the three synchronous multiplexers, the divider flops with their next-state
  gates, and the divided clocks' buffers placed at the centre of the
  clk_core sinks' bounding box (146.2, 87.3 um), where the tree builder
  centres the clk_core H-tree;
- the divider flops clocked from the core multiplexer's output with nothing
  between, and Q driving the divided multiplexer with no inverter;
- one BUFx16f at the clk_core pin driving the trunk;
- the shift-mode balance on each multiplexer's scan input.

Two leaf cluster diameters were tried, because the leaf stage varied from
34 to 87 ps between clusters at 50 um:

.. list-table:: Tree stage on run 04's placement, SS, both corners loaded, before balance
   :header-rows: 1

   * - Trial
     - clk_core mean / early / late (ps)
     - clk_half mean / late
     - clk_quarter mean / late
   * - clusters of 30 within 50 um
     - 322.7 / 307.6 / 374.5
     - 375.8 / 434.2
     - 395.5 / 416.0
   * - clusters of 30 within 25 um
     - 319.6 / 290.4 / 352.9
     - 376.1 / 434.5
     - 396.3 / 415.7

The 25 um clusters cut clk_core's latest sink by 21.6 ps at the same mean,
and were kept. With balance, SRAM copies, hold chains and repair (25 um
trial), the project's check read, one corner at a time:

.. code-block:: text

   cts SS clk_core    16193 sinks  mean  430.4  early  401.2  late  463.7  skew  62.5 ps
   cts SS clk_half      232 sinks  mean  436.4  early  422.9  late  494.8  skew  71.9 ps
   cts SS clk_quarter  5592 sinks  mean  430.2  early  414.1  late  449.6  skew  35.6 ps
   cts SS window over clk_core, clk_half and clk_quarter 93.6 ps (401.2 to 494.8)
   cts FF window over clk_core, clk_half and clk_quarter 70.3 ps (258.6 to 328.9)
   cts SS port registers 100  mean  432.3  early  419.9  late  452.3  from mean  20.1 ps
   shift clk_core mean 682.3, clk_half 646.0, clk_quarter 642.4, hclk 664.3 ps at SS

Against run 04 after the tree (window 86.5 ps SS, 71.3 ps FF; clk_core late
630.1 ps), clk_core's insertion fell by 166 ps, and hclk under scan_clk came
within 40 ps of the synchronous trees instead of about 420 ps ahead. The
stage table of this trial is in the specification's clock tree section.

Findings
--------

- The latest clk_half sink was burst buffer 1's clock pin (+92.5 ps from its
  copy buffer), because the copy stood at the SRAM pin and its input wire
  came from the leaf's parent. The copy now stands beside its leaf.
- The shift balance stopped after four rounds with 40 ps between the
  domains; it now takes up to six.
- clk_core still needs 108 ps of balance, almost the whole divider stage
  (flop 69, multiplexer 28, buffer 25 ps), because the clk_quarter tree came
  out with four H-tree levels against clk_core's five, not the two fewer
  that the budget needs. The insertion limits stay out of reach with this
  divider and tree builder; the routed figures are in the run 07 record.

Not checked in these trials: timing after routing, and any corner other
than SS and FF.
