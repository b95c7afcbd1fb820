=========================================
Trial Run 23: Clock Window and Its Causes
=========================================

Trial run 23 follows release 1.3's clock window (run 22) from the tree to the routed block and tries fixes at its
causes on run 22's own placement and routed database, beside the release run and its release bars. It is not a
release. Its build folder is ``build/flow/t23`` in a clone of main.

Where the window goes
---------------------

After the tree, run 22's window is 58.3 ps at SS and 50.5 ps at FF, as trial run 20 measured on run 18's
placement. After routing it is 115.3 ps at SS and 109.8 ps at FF, and after the ECO stage 103.4 ps and 84.0 ps.
One pin makes most of it. FFT store 0's SRAM copy is a BUFx8, since the copies take their leaf buffer's cell, and
its net routes long: extracted, it holds 18.5 fF and 1.70 kohm, against 3.3 fF and 0.72 kohm for FFT store 2's copy
at the same distance of about 20 um. The pin read 130.5 ps of slew at SS (117.5 ps at FF, against the 60 ps limit that sign-off applies at TT)
and arrived at 482.7 ps. The ECO stage's BUFx4f at the pin mended the slew and left the pin at 470.8 ps, 23 ps
behind clk_core's next latest sink.

.. list-table:: Domain arrivals at SS on run 22's databases, one corner loaded (ps)
   :header-rows: 1

   * - Database
     - clk_core mean / early / late
     - clk_half mean / early / late
     - clk_quarter mean / early / late
     - Window SS / FF
   * - After the tree (placement wires)
     - 422.8 / 404.9 / 447.7
     - 434.0 / 395.1 / 446.7
     - 407.7 / 389.4 / 441.0
     - 58.3 / 50.5
   * - Routed, before the ECO stage
     - 404.0 / 387.0 / 482.7
     - 396.4 / 369.5 / 407.3
     - 386.8 / 367.4 / 429.5
     - 115.3 / 109.8
   * - Final, after the ECO stage
     - 404.8 / 387.8 / 470.8
     - 396.6 / 369.6 / 407.4
     - 387.0 / 367.4 / 429.5
     - 103.4 / 84.0

Apart from that pin, the domains' means fall from the tree to routing by 18.0 (clk_core), 37.4 (clk_half) and 20.7
ps (clk_quarter) at SS, as in run 19 (22, 39 and 22 ps). The balance after the tree reads placement estimates and
cannot see that clk_half's head nets route faster than estimated (trial run 20).

The balance session's view
--------------------------

The tree stage balances the domains in a session with both corners loaded, on the slow corner's arrivals. On run
22's tree database that session and a session with SS alone read the same means at SS (422.8, 434.0 and 407.7 ps),
so the balance is not off at SS. At FF the two-corner session reads clk_half at 397.9 ps and clk_quarter at 353.5
ps where FF alone reads 282.5 and 268.3 ps: a divided clock there takes the slow corner's latency up to its
divider. Run 19's tree database shows the same (clk_half 400.6 against 285.0 ps). The balance uses SS only, so it
is not moved by this, but the flow's hold repair after the tree and at global routing runs in such sessions.

Fix 1: BUFx16f SRAM copies in the tree stage (rejected after the tree)
-----------------------------------------------------------------------

The SRAM copies were made BUFx16f whatever the leaf buffers (commit 091c2d6), and the tree was built again on run
22's placement at three threads. The faster copies brought the clk_half burst buffers' SRAM pins early (302.9 ps
against 316.6 ps at SS before the balance), and the balance, which chases the earliest sink, then delayed every
domain to meet them.

.. list-table:: After the tree and balance, before repair, SS (ps)
   :header-rows: 1

   * - Tree
     - Balance stages clk_core / clk_half / clk_quarter
     - Latest sink clk_core / clk_half / clk_quarter
     - Window
   * - Run 22, BUFx8 copies
     - 6 / 5 / 1
     - 442.8 / 440.2 / 439.1
     - 54.2
   * - Trial, BUFx16f copies
     - 7 / 6 / 2
     - 458.5 / 457.3 / 454.6
     - 68.0

Every insertion rose by about 15 ps and the window by 14 ps, so the trial was stopped after the tree and the change
reverted (43e6158).

Fix 2: the ECO stage, clock-pin driver and domain balance on extracted wires
----------------------------------------------------------------------------

Two changes to the ECO stage (commits f4bb12f, 98beb8a and 3d441f4):

- A buffer smaller than a BUFx16f that drives a clock pin over its slew limit is swapped for a BUFx16f, in place of
  a BUFx4f at the pin. A stronger driver on the same route mends the slew and brings the pin earlier, where a
  buffer at the pin adds a stage.
- In the first round whose lists show no slew or clock-pin miss, the functional lists at SS and FF give each
  domain's earliest, mean and latest sink and its balance stages' delay, and ``flow/eco_balance.py`` plans stages
  taken out of or added to each chain for the fewest stages that meet the window (80 ps at SS and FF) and the
  divided insertion limits (420 ps at SS). The edit session makes them, each with the opposite shift stage at the
  multiplexer's scan input, so that the shift-mode balance holds.

A plan made in the first round, with FFT store 0's pin still at 482.7 ps, took four clk_core stages out (predicted
window 115.3 to 95.7 ps at SS) for a pin that the same round then changes, which is why the plan waits for the
clock pins. On run 22's database after its ECO edit (BUFx4f at the pin) the plan was:

.. code-block:: text

   # routed: SS window 103.4 ps, latest clk_core 470.8, clk_half 407.4, clk_quarter 429.5;
   #         FF window 84.0 ps, latest clk_core 316.4, clk_half 261.1, clk_quarter 283.6
   # planned: SS window 83.0 ps, latest clk_core 420.4, clk_half 407.4, clk_quarter 400.5;
   #          FF window 67.3 ps, latest clk_core 286.4, clk_half 261.1, clk_quarter 267.2
   balance clk_core -3
   balance clk_quarter -1

That session was stopped before its routing, to run the stage with both changes from run 22's routed database.

Trial run 23 then ran ``make eco-finish RUN=t23 NUM_CORES=8`` on a copy of run 22's routed database (SHA-1
e1b2b4a6...). A first try at five threads was killed by the kernel for memory at 18:14, when the release bars (16.4 GB at
their peak) and the hand-off views ran beside its 23 GB edit session; it was started again once the release bars
had ended.

.. code-block:: text

   round 1: 0 slew nets, 1 clock pins, 34 hold endpoints, 0 domains rebalanced
   u_fft_engine.u_store[0].u_store.u_macro/clk: driver clkbuf_sram_u_fft_engine_u_store__0___u_store_u_macro_1
       BUFx8_ASAP7_75t_SL swapped for BUFx16f_ASAP7_75t_SL
   round 2 func SS: hold worst 52.6 ps, setup worst 12.9 ps
   # routed: SS window 81.3 ps, latest clk_core 448.6, clk_half 407.4, clk_quarter 429.7;
   #         FF window 73.8 ps, latest clk_core 306.2, clk_half 261.3, clk_quarter 283.6
   # planned: SS window 76.7 ps, latest clk_core 415.0, clk_half 407.4, clk_quarter 400.7;
   #          FF window 67.2 ps, latest clk_core 286.2, clk_half 261.3, clk_quarter 267.2
   balance clk_core -2
   balance clk_quarter -1
   round 2: 0 slew nets, 0 clock pins, 2 hold endpoints, 2 domains rebalanced
   round 3 func SS: 5 data pins over 304 ps
   round 3 func SS: hold worst 52.5 ps, setup worst 15.2 ps
   round 3 func FF: hold worst 7.6 ps, setup worst 215.7 ps
   round 3 shift FF: hold worst 6.1 ps, setup worst 943.0 ps
   round 3: 1 slew nets, 0 clock pins, 0 hold endpoints, 0 domains rebalanced
   scan_mode: 5 loads moved behind eco_r3_slew_1
   round 4 func SS: hold worst 52.2 ps, setup worst 10.8 ps
   round 4 func FF: hold worst 7.9 ps, setup worst 214.7 ps
   round 4 shift FF: hold worst 6.2 ps, setup worst 943.9 ps

The BUFx16f driver alone took the window from 103.4 to 81.3 ps at SS and from 84.0 to 73.8 ps at FF, against run
22's BUFx4f at the pin, and FFT store 0's pin from 470.8 to 448.6 ps. The second round's plan took two clk_core
stages and clk_quarter's one stage out, each with a shift stage added at its multiplexer's scan input. The third
round's lists, on the second edit's routed and extracted database, and the fourth round's, on the third edit's,
read the domains as below.

.. list-table:: Clock figures after routing, one corner a session, extracted (ps)
   :header-rows: 1

   * - Figure
     - Target
     - Run 22 (release 1.3)
     - Trial, round 2 lists (BUFx16f driver)
     - Trial, round 3 lists (and balance)
     - Trial, round 4 lists (final)
   * - Window SS / FF
     - 80
     - 103.4 / 84.0
     - 81.3 / 73.8
     - 63.7 / 56.4
     - 63.3 / 58.3
   * - clk_core latest SS / FF
     - 350
     - 470.8 / 316.4
     - 448.6 / 306.2
     - 415.7 / 286.0
     - 415.4 / 285.4
   * - clk_half latest SS / FF
     - 420
     - 407.4 / 261.1
     - 407.4 / 261.3
     - 409.1 / 262.5
     - 404.1 / 260.0
   * - clk_quarter latest SS / FF
     - 420
     - 429.5 / 283.6
     - 429.7 / 283.6
     - 419.5 / 277.9
     - 414.6 / 275.4
   * - Earliest sink SS / FF
     - none
     - 367.4 / 232.4
     - 367.3 / 232.4
     - 355.8 / 229.6
     - 352.1 / 227.1

The window met its limit at both corners with 16 and 24 ps to spare, and clk_quarter met 420 ps by 0.5 ps. After
the third edit, which routed every net once more, the window read 63.3 and 58.3 ps and clk_quarter 414.6 ps. The
plan predicted 76.7 and 67.2 ps; the result is better because the two clk_core stages came out of a chain whose
stages were 16.8 ps at SS by the list's measure, and clk_core's latest sink moved 32.9 ps with them. clk_core's
insertion stays the listed miss, at 415.4 ps against 350. Setup at SS read +10.8 ps and hold +6.2 ps (shift, FF)
in the last lists, which listed nothing more to mend.

The balance edit cost one more round. Its shift stage at clk_quarter's multiplexer made the legalizer move the
multiplexer (``_279873_``) and the clk_core multiplexer's neighbours, scan_mode was routed again, and five
scan_mode pins read up to 374.5 ps of slew at SS (limit 320 ps, list margin 304 ps), so the third edit put them
behind one BUFx6f. Setting the unchanged cells LOCKED around the edit's legalization would keep the multiplexers where they stand.

The stage took four rounds and three edits at eight threads. Each edit session, which routes every net again from
its guides, took 39 to 41 min and 24.8 GB at its peak (40.7, 39.6 and 39.0 min), against 29.8 min at twelve
threads in run 22, where one edit sufficed.

The final database
------------------

``make check-clock-tree RUN=t23`` on the trial's final database (fill, final report and GDS from the ECO's
database, with ``5_2_route.odb`` unchanged at e1b2b4a6...) read the same figures as the last lists: window 63.2 ps
at SS and 58.3 ps at FF, clk_quarter 414.6 ps, clk_half 404.1 ps, and the port registers 24.9 ps from their mean
(limit 25). It passed at FF and failed at SS on clk_core's insertion alone (415.4 ps against 350). ``signoff run signoff/auriga_ubd.toml -D run=t23 --only slack,electrical,clocks`` on it, with a folder of its own,
passed all three (SIGNOFF PARTIAL, the other checks not run): setup +10.8 ps at SS (run 22: +16.1), hold +7.9 ps
func and +6.2 ps shift at FF (run 22: +7.1 and +4.3), worst clock-pin slew 25.3 ps at TT. DRC, LVS, routing, power
and the rest were not run on the trial.

What was not done
-----------------

- The fix is not in a release. Release 1.4 needs one clean ``make signoff`` of main.
- Whether the flow's two-corner hold repair over-repairs the clk_core-to-divided crossings (run 22 record, hold
  cells) was not tried.

