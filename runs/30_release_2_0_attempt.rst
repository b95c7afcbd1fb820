======================================
Run 30: Release 2.0 Attempt
======================================

Run 30 is ``make signoff RUN=r30 NUM_CORES=12`` in a clean clone of commit 2ce0166, started at 10:18, a minute into
the session, and run in one go to its end at 14:21 (4 h 03 min). It rebuilt release 1.4 and then made the release
2.0 functional ECO on that database, with both sign-offs and both sets of own checks. The release configuration
gave SIGNOFF PASS. The ECO's configuration gave SIGNOFF FAIL on two checks, ``routing`` and ``drc``, both on
corner-to-corner spacing between the ECO's new wires and wires that were held from the release. Every other check
of the ECO passed, among them ``equiv``, ``frozen``, ``bench``, ``gatesim``, ``mutants``, ``lvs``, ``slack`` and the
ECO's own targets. Release 2.0 is therefore not made. The cause, and two fixes that were tried in trial runs 31 and 32 and did not
serve, are below.

Time line
---------

The table gives each step of ``make signoff`` in run 30, from its logs under ``build/logs/r30`` and the file times
of its results.

.. list-table:: Steps of run 30
   :header-rows: 1

   * - Step
     - Start
     - End
     - Time
     - Beside it
   * - Patched copy and patched synthesis (``eco-sources``, ``eco-synth``)
     - 10:18
     - 10:24
     - 6 min
     - release flow
   * - Release flow to GDS
     - 10:18
     - 13:12
     - 2 h 54 min
     - 
   * - Release sign-off, ``--record``
     - 13:12
     - 13:46
     - 34 min
     - ECO layout
   * - ECO layout (edit, routing, lists, fill, final steps)
     - 13:12
     - 13:43
     - 31 min
     - release sign-off
   * - ECO sign-off, ``--record``
     - 13:46
     - 14:21
     - 35 min
     - both sets of own checks
   * - Own checks, release / ECO
     - 13:46
     - 14:18 / 14:13
     - 31 / 27 min
     - ECO sign-off

The release flow took 15 min longer than run 27's 2 h 39 min. It shared the cores with the patched synthesis and
with other work of the session, and its post-route ECO stage alone took 1 h 40 min (three rounds, two edits of
33 min and 25 GB each).

Release part
------------

Run 30's routed database (``5_2_route.odb``) and final database (``6_final.odb``) are run 27's byte for byte
(SHA-1 e1b2b4a6 and 7b909024). Every release figure is therefore release 1.4's, and ``runs/signoff.csv`` did not
change for ``auriga_ubd``:

.. code-block:: text

   SIGNOFF PASS auriga_ubd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks gave run 27's results. ``check-clock-tree`` failed on clk_core's insertion at SS, the open item in
``signoff/pending``, and every other own check and every bad case passed, so ``make signoff`` ended with an error,
as run 27's did.

The ECO
-------

The edit is trial run 29's, on the same database: 94 cells added (16 OR4x1, 8 NOR2x1, 4 AND3x4, 64 OR2x2, one
TIEHIx1 and one AND2x2), none moved, none removed or resized, 133 filler and decap cells taken out under them,
and 229 nets routed. The picture marks the 94 cells in red, on the whole die and on the corner where they lie,
next to the status crossing's counters and the register file's read path.

.. image:: 30_eco_cells.png

.. image:: 30_eco_cells_zoom.png

The pictures were made from run 30's ECO DEF by ``scripts/eco_cells_picture.py``, the zoom with
``-rd window=25,135,100,175 -rd grow=0.3``.

Routing took two passes, as in trial run 29. The first left six violations, two of them against held nets
(``_007319_`` and ``net19770``). The second, with those two freed, reported none, and 229 nets with 1,013.6 um of
wire were spliced into the edit's database. The one-corner lists showed no miss, so no repair round ran.

.. code-block:: text

   functional round 1 func SS: hold worst 53.2 ps, setup worst 16.5 ps
   functional round 1 func FF: hold worst 9.7 ps, setup worst 215.3 ps
   functional round 1 shift SS: hold worst 15.4 ps, setup worst 889.8 ps
   functional round 1 shift FF: hold worst 7.0 ps, setup worst 943.6 ps

The ECO's sessions, from ``5_eco_times.log`` at twelve threads:

.. list-table:: ECO layout sessions, run 30
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - Edit (``5_1_functional``)
     - 31 s
     - 1.6 GB
   * - Routing pass 1, every other net held
     - 13.8 min
     - 8.5 GB
   * - Routing pass 2, two held nets freed
     - 5.4 min
     - 6.1 GB
   * - Splice
     - 12 s
     - 1.0 GB
   * - Extraction and four one-corner lists (side by side)
     - 1.4 min + 2.8 min
     - 1.4 GB, 3.0 GB each
   * - Fill
     - 22 s
     - 1.4 GB
   * - Final steps and GDS
     - 6.6 min
     - 5.4 GB

Sign-off before and after
-------------------------

The table sets the ECO's sign-off against the release's, both from run 30's ``report.json``.

.. list-table:: Sign-off figures, release 1.4 and the ECO (run 30)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - ECO
   * - Setup func SS / TT / FF (ps)
     - 16.5 / 153.7 / 215.2
     - 16.5 / 153.7 / 215.2
   * - Hold func SS / TT / FF (ps)
     - 53.2 / 28.0 / 9.7
     - 53.2 / 28.0 / 9.7
   * - Setup shift SS / TT / FF (ps)
     - 889.8 / 925.2 / 943.6
     - 889.8 / 925.2 / 943.6
   * - Hold shift SS / TT / FF (ps)
     - 15.3 / 15.6 / 6.2
     - 15.4 / 15.7 / 7.0
   * - Power at TT (mW), of it clock tree
     - 77.88, 12.91
     - 77.87, 12.91
   * - IR drop VDD (%)
     - 0.62
     - 0.62
   * - Worst clock-pin slew (ps)
     - 26.8
     - 26.8
   * - clk_core port registers from their mean at SS, sign-off (ps)
     - 24.3
     - 24.3
   * - Cell area (um2), placed cells
     - 22,430.3, 158,467
     - 22,439.2, 158,561
   * - Wire length (um), vias
     - 831,449, 1,628,722
     - 832,008, 1,629,964
   * - Synthesised cells
     - 158,267
     - 157,912 (patched RTL)
   * - Router rule violations (``routing``)
     - 0
     - 33 (corner spacing, 14 on M2, 19 on M3)
   * - Deck markers in sampled windows (``drc``)
     - 0
     - 5 (M2.S.6 once, M3.S.6 four times)
   * - Cells added, moved, removed; nets rerouted
     - 
     - 94, 0, 0; 229

Equivalence and the benches
---------------------------

These checks passed on the ECO in run 30:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
           22551 of 22551 registers' next states proved equal to the synthesised netlist
           121 of 121 outputs proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed
           23462 of 23478 registers' next states proved equal to the RTL (16 by 64 random runs of 20,000 cycles)
   PASS  frozen       5 of 5 items passed
           pins, pin_order, outline, clock_tree, placement: 0 changes
   PASS  bench        17 of 17 items passed (the patched copy, which reads ID 0x55424402)
   PASS  gatesim      24 of 24 items passed (the patched synthesis and the ECO's final netlist)
   PASS  mutants      2 of 2 items passed (90% and 75%)
   PASS  goals        9 of 9 items passed (cells_added 94, cells_moved 0, cells_removed 0)

Equivalence compares the ECO's final netlist with the patched synthesis, and the RTL match compares that synthesis
with the patched RTL. The mutant draw on the patched RTL differs from release 1.4's in one mutant: the new
saturation compare of the unconfirmed counter, stuck at 0, which the bench catches. The eight survivors are the
release's, and each is answered in ``tests/survivors`` (``make survivor-benches``), except survivor 111, which is
open. The counter-unit bench (``make eco-counter-bench``), which takes each counter to 0xFFFE and past it, passes
on the patched RTL and fails on the frozen RTL, in ``make ci``.

The own checks on the ECO's database passed, each with its bad case detected, except ``check-clock-tree`` at SS,
which fails on clk_core's insertion as the release does (the clock tree is unchanged, ``[frozen]``):

.. code-block:: text

   FLOORPLAN CHECK PASSED, UTILIZATION CHECK PASSED, VT SHARE CHECK PASSED, ENGINE DEPTH CHECK PASSED
   CLOCK TREE CHECK FAILED (eco SS): 1
   CLOCK TREE CHECK PASSED (eco FF)
   NETLIST RESET CHECK PASS
   NETLIST LATENCY CHECK PASS
   1664 shifts of scan_clk, 0 of 16 chains failed
   NETLIST SCAN CHECK PASS

The corner-spacing fault
------------------------

All 33 router violations and all five deck markers lie between a wire routed by the ECO and a wire held from the
release. Three of the deck markers are on nets that the edit changed (``_008262_``, ``_008242_`` and
``_008240_``), and two on ``_007319_``, the held net that the second pass freed and routed again. The technology
LEF gives M2 and M3 a corner-to-corner spacing of 20 nm (LEF58_CORNERSPACING). In the held session every other
net is a special net whose shapes are fixed, and the detailed router reported no violation there, although its
own rule check (``drt::check_drc_cmd``) finds them once the wires are spliced back into the database with every net
a plain net again:

.. code-block:: text

   rule check of (34.56 129.70) to (82.99 174.77) um: 33 violations at changed nets,
   31 held nets among them: _003844_ _008144_ _008149_ ...; 33 among held nets only

The same check on the release database, over part of that area ((30, 155) to (90, 175) um), finds 19 violations,
against 47 on the ECO's. The sign-off command's routing and deck checks pass the release, so the router's checker
counts more than they judge, and the violations among held nets alone are not taken up here. Trial run 29 had not
run the routing or deck checks, so it did not show the fault.

The first fix tried (commit 0b9c671, ``flow/eco_functional_check.tcl``) runs that rule check on the spliced
database over the changed nets' area and 2 um around it. Each held net in a violation with a changed or freed net
is freed, and the routing pass is run again with it, up to five passes. A violation between changed nets alone
stops the target, since freeing can't mend it. It does not make the held session see corner spacing, so each freed
net can meet new neighbours, and the passes must converge.

Trial run 31
------------

Trial run 31 ran ``make eco-layout`` with the fix on a copy of run 30's release database (``build/flow/t31``, a
clone of 0b9c671, twelve threads), beside the writing of this record.

The rule check's count at the changed nets fell with each pass, while the checked area grew with the long held
nets that were freed:

.. list-table:: Trial run 31, routing passes
   :header-rows: 1

   * - Pass
     - Nets routed
     - Router, held session
     - Rule check, spliced database
     - Route time, peak
   * - 1
     - 227
     - 6 violations, 2 held nets
     - not run
     - 9.8 min, 8.5 GB
   * - 2
     - 229
     - 0
     - 33 at changed nets, 31 held nets
     - 4.4 min, 6.1 GB
   * - 3
     - 260
     - 0
     - 22, 18 held nets
     - 5.2 min, 6.5 GB
   * - 4
     - 278
     - 0
     - 13, 11 held nets
     - 4.7 min, 6.8 GB
   * - 5
     - 289
     - 0
     - 4, 4 held nets
     - 5.6 min, 6.6 GB
   * - 6 (by hand)
     - 293
     - 0
     - 6, 5 held nets, one of them a clock net
     - 5.9 min, 6.5 GB

``make eco-layout`` stopped after its limit of five passes, as it should with violations left. The rule check
itself took up to 58 s and 17.6 GB once the area reached (33.17, 69.38) to (154.31, 174.77) um. The same check
on the held session's own database finds nothing at all, not even the release's violations among held nets, so
the router's checker leaves special wires out of these rules. Freeing held nets only moves the boundary, and
each pass leaves fewer violations at it.

A sixth pass, run by hand with the same scripts after the target had stopped, left six violations, and one of the
held nets to free was a clock leaf net (``clknet_leaf_204_u_clkgen.clk_core_muxed``), which the frozen clock tree
does not allow. The trial was stopped there, before the lists, fill and sign-off, since the passes no longer
converged. The rule check now stops with an error rather than free a clock net (FLW-0862); on pass 6's database it
did so.

Trial run 32
------------

Trial run 32 tried the other way on the same edit. In one held-session pass, the 8,324 signal nets with a wire
within 1 um of the box around the changed nets' cells stayed plain routed nets (``FUNCTIONAL_NEAR_UM=1``, commit
61f6d9c), and every other net was held as before. The pass took 17.9 min and 10.4 GB. The router's violation count
fell from 391 to 136 in four iterations and then stayed between 136 and 159 to its last iteration. It reported 354
violations at the end, mostly end-of-line keep-out on M3, M4 and M6, against the held wires around those nets.
After the splice (8,551 nets, 54,186 um of wire), the rule check found no violation at the 227 changed nets. It
found 392 in the edit's area among the other nets, 25 of them shorts, against 66 in nearly the same area of run
30's ECO (33 at changed nets, 33 among held nets). The router changed the nearby nets' wires, and met the same
blindness at their outer edge, so this is worse, not a fix. (In that session the rule check had not yet been given
the nearby nets' list, so it counted them as held.)

Where the held session stands
-----------------------------

Commit 393a0f4 took the held session out of main, since none of the three ways gave clean routing. The last
versions of its scripts stand in commit 61f6d9c: ``flow/eco_functional_route.tcl`` (special-net holds, the freed
nets and the nearby-net option), ``flow/eco_functional_splice.tcl`` (the new wires copied into the edit's
database) and ``flow/eco_functional_check.tcl`` (the router's rule check after each splice, commits 0b9c671 and
ed2368f), with the passes in that commit's ``eco/layout.mk``. From 393a0f4 on, the ECO routes every net again from
new guides after the edit (run 33).

The next attempt should let the router see its neighbours' rules in some other way. Leaving the nearby nets routed
(trial run 32) moves the fault outwards and makes it worse. The fallback that the ECO's plan allows, routing every
net again from guides as the post-route ECO stage does, costs about 30 minutes and 25 GB, and moves every wire of
the release.

Not checked or open
-------------------

- Release 2.0 is not made: the ECO's ``routing`` and ``drc`` checks failed in run 30. The fix has been tried on
  trial run 31 only, and needs a clean ``make signoff`` that starts a session.
- ``--release`` was not run on the ECO's configuration, and ``make eco-handoff`` was not run on run 30's ECO,
  since its layout fails sign-off. ``make eco-handoff`` wrote and read back every view of trial run 29's ECO
  database (HANDOFF PASSED). Against release 1.4's views, the LEF, the pin table and both SDC views were
  identical, and the Liberty models differed in the hclk arcs, most on ``hrdata[1]``, whose clock-to-output rose
  by up to 28.5 ps at SS (1,203.4 to 1,231.9 ps at the largest load), through ID's new AND2.
- ``runs/signoff.csv`` keeps release 1.4's rows only. The ECO's ``--record`` rows of run 30 are not committed,
  since that run failed sign-off.
- The release's flow took 2 h 54 min of the session's first four hours, so the ECO and its sign-off can only follow
  it within one session if nothing fails.
