====================================================
Run 24: Release 1.4 Candidate, and Trial Runs 25, 26
====================================================

Run 24 was to be release 1.4: ``make signoff RUN=r24 NUM_CORES=12`` in a clean clone of commit 4bd680b, started at
21:42 and run in one go, the first clean build of the ECO stage's BUFx16f clock-pin driver and domain balance
(commits f4bb12f, 98beb8a, 3d441f4). The sign-off command inside it (``--record``) gave SIGNOFF FAIL on one pin,
so run 24 is not a release and release 1.3 (run 22) stands. Its clock figures after routing met the window and
clk_quarter goals of release 1.4. Trial run 25 tried the fix at the failing pin's cause on a copy of run 24's ECO
database, and trial run 26 ran the corrected ECO stage from run 24's routed database. Run 24's build folder is
``build/flow/r24``; its ``--record`` output was not committed, and ``runs/signoff.csv`` stays run 22's.

Sign-off of run 24
------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 678 s
           fail slew/func/SS: 1 pins over; worst eco_r3_slew_127074/A 0.3327 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst eco_r3_slew_127074/A 0.3327 ns (at most 0.32)
   SIGNOFF FAIL auriga_ubd (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every other check passed: slack, clocks, drc, lvs, routing, ir, power, bench, gatesim, equiv, rtl and the rest.

.. list-table:: Sign-off figures, run 22 (release 1.3) and run 24
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - Setup func SS / TT / FF (ps)
     - 16.1 / 151.8 / 213.8
     - 14.1 / 156.7 / 218.7
   * - Hold func SS / TT / FF (ps)
     - 52.1 / 28.7 / 7.1
     - 51.6 / 28.2 / 7.8
   * - Setup shift SS / TT / FF (ps)
     - 889.8 / 925.1 / 943.6
     - 889.6 / 925.0 / 943.5
   * - Hold shift SS / TT / FF (ps)
     - 13.7 / 14.8 / 4.3
     - 16.9 / 15.3 / 6.9
   * - Power at TT (mW), of it clock tree
     - 77.9, 12.9
     - 77.9, 12.9
   * - IR drop VDD / VSS (%)
     - 0.62 / 0.51
     - 0.62 / 0.51
   * - Worst clock-pin slew at TT (ps)
     - 25.4
     - 25.8
   * - Worst data slew at SS (ps)
     - 301
     - 332.7 (over 320)

The failing pin is the input of ``eco_r3_slew_1``, a BUFx6f that the ECO stage's third edit put in front of two
clock multiplexers' scan_mode inputs (``_279873_/A2`` and ``_279871_/A2``). The chain of causes:

1. The second edit took out two clk_core balance stages and clk_quarter's one, and added a shift stage at each
   multiplexer's scan input. Its legalization moved 25 cells, both clock multiplexers among them, so scan_mode's
   wires were routed again from new guides.
2. scan_mode is an input port with four loads, two at the north edge and the two multiplexers in mid-die, with no
   buffer between. After the second edit the two multiplexer pins read 318.1 and 318.3 ps at SS, inside the 320 ps
   limit and over the lists' 304 ps margin.
3. The third edit put both pins behind a BUFx6f at their centre. The wire from the port still ran the whole way,
   so the buffer's input took over the slew the pins had had, and read 332.7 ps once routed. The fourth round's
   lists showed it, and the stage, at its limit of three edits, passed it on.

Trial run 23 parted from run 24 at step 3: its second edit put five scan_mode pins up to 374.5 ps, and the third
edit's buffer at their centre left no pin over (its fourth round listed nothing).

Own checks of run 24
--------------------

Every own check of ``make signoff`` ran on run 24's build, each followed by its bad case, and each bad case was
reported. All passed but ``check-clock-tree``, which failed after the tree at SS (the three insertions) and on the
final database at SS on clk_core's insertion alone: floorplan, utilization, Vt share, engine depth, netlist reset,
netlist latency (27 frames) and scan shift (16 of 16 chains, 1,664 shifts).

Clock figures
-------------

``make check-clock-tree`` ran on run 24's tree database and final database inside ``make signoff``, and on a copy of
its routed database (``5_2_route.odb``, before the ECO stage) beside the ECO stage. One corner a session,
extracted wires after routing.

.. list-table:: Clock figures (ps)
   :header-rows: 1

   * - Figure
     - Target
     - Run 22 tree / routed / final
     - Trial 23 final
     - Run 24 tree / routed / final
     - Trial 25 final
   * - Window SS
     - 80
     - 58.3 / 115.3 / 103.4
     - 63.2
     - 58.3 / 115.4 / 66.0
     - 66.7
   * - Window FF
     - 80
     - 50.5 / 109.8 / 84.0
     - 58.3
     - 50.5 / 109.2 / 61.1
     - 62.0
   * - clk_core insertion SS
     - 350
     - 447.7 / 482.7 / 470.8
     - 415.4
     - 447.7 / 483.3 / 416.3
     - 416.7
   * - clk_half insertion SS
     - 420
     - 446.7 / not read / 407.4
     - 404.1
     - 446.7 / 408.5 / 401.8
     - 401.4
   * - clk_quarter insertion SS
     - 420
     - 441.0 / not read / 429.5
     - 414.6
     - 441.0 / 430.0 / 412.5
     - 412.3
   * - Skew SS: clk_core, clk_half, clk_quarter, hclk
     - none
     - final 83.0, 37.8, 62.1, 7.4
     - 59.6, 37.7, 62.5, 7.4
     - 42.9, 51.7, 51.6, 7.3 / 95.2, 37.5, 62.0, 7.5 / 60.9, 38.1, 62.2, 7.5
     - 61.0, 37.9, 62.4, 7.7
   * - Skew FF: clk_core, clk_half, clk_quarter, hclk
     - none
     - final 59.8, 28.7, 48.1, 6.1
     - 48.6, 28.7, 48.3, 6.7
     - 32.8, 40.6, 39.4, 5.3 / 86.0, 28.6, 48.3, 6.7 / 49.2, 29.0, 48.3, 6.1
     - 50.0, 28.8, 48.8, 6.8
   * - clk_core insertion FF
     - none
     - final 316.4
     - 285.4
     - 302.2 / 342.6 / 286.2
     - 286.7
   * - hclk insertion SS / FF
     - none
     - final 142.1 / 89.9
     - 142.4 / 90.4
     - final 142.8 / 90.4
     - 142.8 / 90.9
   * - clk_core port registers from their mean, SS / FF
     - 25
     - final 24.7 / 23.2
     - 24.9 / 23.3
     - 18.0 / 11.7 (tree), 24.2 / 23.2 (routed), 24.9 / 23.3 (final)
     - 24.6 / 23.1

Run 22's routed window is from the trial run 23 record; its routed clk_half and clk_quarter figures were not
read. Run 24's tree and routed figures equal run 22's to 0.6 ps, though neither database is the same file as
run 22's (``5_2_route.odb`` SHA-1 9c5b51e5... against e1b2b4a6...); why was not looked into.

On run 24's final database the window is 66.0 ps at SS and 61.1 ps at FF, and clk_quarter 412.5 ps: both goals of
release 1.4 are met, as in trial run 23. clk_core's insertion, 416.3 ps against 350, stays the listed miss: the
divided clocks start about 100 ps behind clk_core, and the balance on extracted wires took only two of clk_core's
six balance stages out. The port registers sit 24.9 ps from their mean at SS, 0.1 ps inside the own limit.

The ECO stage of run 24
-----------------------

Four rounds and three edits at twelve threads. ``5_2_route.odb`` kept its SHA-1 (9c5b51e5...) through the stage.

.. list-table:: ECO rounds of run 24 and trial run 23
   :header-rows: 1

   * - Round
     - Run 24 lists and edit
     - Trial 23 lists and edit
   * - 1
     - 1 clock pin (FFT store 0, 130.5 ps SS), 25 hold endpoints; driver swapped for BUFx16f, ``eco_hold_1`` to
       ``_25`` (HB1xp67); 30 cells placed again, 62 nets; 28.8 min, 24.1 GB
     - the same pin, 34 hold endpoints; the same swap; 40.7 min at eight threads
   * - 2
     - clk_core latest 446.4 ps at SS; balance clk_core -2, clk_quarter -1; 3 hold endpoints; two clk_core balance stages
       and ``clkbuf_balance_clk_quarter_10`` out, ``eco_r2_shift_clk_core_1``, ``_2`` and
       ``eco_r2_shift_clk_quarter_3`` (BUFx4f) in, ``eco_r2_hold_1`` to ``_3``; 25 cells placed again, both
       multiplexers among them, 52 nets; 29.0 min, 24.1 GB
     - the same plan; 2 hold endpoints; 39.6 min
   * - 3
     - 2 scan_mode pins at 318.1 and 318.3 ps SS, 6 hold endpoints within the margin; ``eco_r3_slew_1`` (BUFx6f)
       at the two pins, ``eco_r3_hold_1`` to ``_6``; 14 cells placed again, 28 nets; 28.5 min, 24.2 GB
     - 5 scan_mode pins up to 374.5 ps; ``eco_r3_slew_1`` at their centre; 39.0 min
   * - 4
     - ``eco_r3_slew_1/A`` 332.7 ps SS; the stage's limit of three edits reached, passed on
     - nothing listed

Every ECO cell of run 24 is in ``5_2_eco_1.log`` to ``5_2_eco_3.log`` of its build (FLW-0984 to FLW-0990). Each
list session took 2.0 to 2.5 min and 2.6 GB, each extraction 1.1 to 1.2 min and 1.3 GB (GiB throughout).

Stage times and memory, run 24
------------------------------

From the stage logs and a 10 s memory sampler, twelve threads.

.. code-block:: text

   synthesis                              5.4 min    1.0 GB
   floorplan                              1.2 min    1.5 GB
   global placement                       7.6 min    2.6 GB
   placement repair, detailed placement   2.4 min    1.7 GB
   tree and repair                       11.8 min    3.5 GB
   shift-hold stage                       1.6 min    2.7 GB
   global routing and repair             11.8 min    4.6 GB
   detailed routing                      28.4 min   23.8 GB
   ECO stage (4 rounds, 3 edits)           99 min   24.2 GB
   fill, final report and GDS             6.4 min    5.1 GB
   flow to GDS                          3 h 01 min
   sign-off command (-j 12)               27 min
   own checks                             25 min

Hold buffers by stage (``make report-hold-cells``) equal run 22's: 3,175 after the tree, 5,309 after the
shift-hold stage, 5,559 after global routing and on the final database, with 34 ECO hold cells on top.

Trial run 25: the slew buffer halfway (on a copy of run 24's ECO database)
--------------------------------------------------------------------------

Two changes at the causes above:

- Commit d1c5d41 sets every unchanged cell LOCKED around the edit's legalization and PLACED again after it. Run
  on a copy of run 24's first-edit database with run 24's second-round lists and plan, the session was stopped when
  its detailed routing began: the legalization moved only the six new cells (at most 0.9 um), and 13 nets were
  left to route, scan_mode not among them, against 25 cells and 52 nets in run 24's session.
- Commit 868d6e9 puts a slew buffer halfway between the net's driver (a cell output or an input port) and the
  listed loads' centre, so that it splits the wire as well as the load.

Trial run 25 (build folder ``l24``) ran a fourth edit with both changes on a copy of run 24's final ECO database
and its fourth-round lists: ``eco_r4_slew_1`` went in at (111.7, 130.7) um, between the port at the north edge (66.0, 174.9 um) and
``eco_r3_slew_1``, legalized 6.2 um from its target; 31.2 min and 23.9 GB at twelve threads. ``make eco-finish``
then wrote the fill, final report and GDS, and ``signoff run ... -D run=l24 --only slack,electrical,clocks`` with a
folder of its own passed all three (SIGNOFF PARTIAL, the rest not run): worst data slew 298.9 ps at SS on another
net, setup +13.4 ps at SS, hold +7.1 ps func FF and +5.6 ps shift FF, worst clock-pin slew 25.6 ps at TT. Its own
clock check read the figures in the table above. DRC, LVS, routing and the rest were not run on it.

Trial run 26: the ECO stage again from run 24's routed database
---------------------------------------------------------------

Trial run 26 (build folder ``t26``) ran ``make eco-finish RUN=t26 NUM_CORES=12`` at commit 868d6e9 on a copy of
run 24's routed database (SHA-1 9c5b51e5...), so that the whole ECO stage ran with both changes:

.. code-block:: text

   round 1: 0 slew nets, 1 clock pins, 25 hold endpoints, 0 domains rebalanced
     (as run 24; the swap and eco_hold_1 to _25; only the swapped driver and the 25 new cells moved, 52 nets;
      31.4 min, 24.3 GB)
   balance clk_core -2
   balance clk_quarter -1
   round 2: 0 slew nets, 0 clock pins, 5 hold endpoints, 2 domains rebalanced
     (only the three shift stages and five hold cells moved, at most 0.9 um, 17 nets; 29.3 min, 24.1 GB)
   round 3 func SS: 0 data pins over 304 ps, hold worst 52.2 ps, setup worst 13.6 ps
   round 3 func FF: hold worst 6.8 ps
   round 3 shift FF: hold worst 4.7 ps (one endpoint inside the 5 ps margin, not due after round 1)
   round 3: nothing due, the stage ended after two edits

The third round's lists read the domains at SS as clk_core 355.6 to 415.7 ps, clk_half 369.3 to 407.0 ps and
clk_quarter 356.3 to 418.3 ps, a window of 62.7 ps, and at FF 228.7 to 285.7 ps, a window of 57.0 ps. No scan_mode
pin was listed in any round. The stage took two edits where run 24 took three. Fill, the final report and the GDS
followed from its database (``5_2_route.odb`` unchanged at 9c5b51e5...).

``make check-clock-tree RUN=t26`` on its final database read a window of 62.6 ps at SS and 57.1 ps at FF,
clk_quarter 418.3 ps, clk_half 407.0 ps and clk_core 415.7 ps at SS; skew SS 60.1, 37.7, 61.9 and 7.1 ps, FF 49.0,
28.7, 48.2 and 6.3 ps (clk_core, clk_half, clk_quarter, hclk). It failed at SS on clk_core's insertion and on the
clk_core port registers, 25.5 ps from their mean against the own limit of 25 (23.9 ps at FF). Run 24 read 24.9 ps
there, so the margin that run 22 and trial run 23 also showed is gone in this trial. Sign-off was not run on trial
run 26.

What failed or went unchecked
-----------------------------

- Run 24 failed sign-off (electrical, one pin), so release 1.4 is not made. One more clean ``make signoff`` of
  main, with both changes, is needed; it takes about 3.5 hours with the sign-off command and the own checks and did
  not fit in the session after run 24 ended.
- The ECO stage's limit of three edits passes a remaining list on without an error; ``make signoff`` then relies on
  the sign-off command to stop it, as it did here.
- The two changes were judged on copies of run 24's databases (trial runs 25 and 26), not in a clean run.
- clk_core's insertion (416.3 ps against 350) stays the listed miss. The clk_core port registers were 0.1 ps
  inside their own 25 ps limit in run 24 and 0.5 ps over it in trial run 26 (25.5 ps at SS), a miss that the next
  clean run may show too; its cause was not looked into.
