==================================================
Runs 33 and 34: Release 2.0 ECO Routed From Guides
==================================================

Run 30's ECO failed sign-off on corner spacing between new wires and wires held from the release, so the held
routing session left main in commit 393a0f4 and the ECO's only routing became the plan's fallback: every net routed
again from guides after the edit. Run 33 started ``make signoff`` with it and was stopped in its flow, because a
trial on the same inputs showed that new guides for every net would need 14 repair cells against the ECO's goal of
94 cells. Trial run 34 kept the release's guides for every net that the edit leaves alone, as the post-route ECO
stage does. It routed clean with no repair cell, and its lists matched release 1.4's timing and clock figures. That
way is in main from commit 7f9c0e2. Release 2.0 is not made in this session: a clean ``make signoff`` takes about
five hours and could not end within it.

Run 33
------

Run 33 was ``make signoff RUN=r33 NUM_CORES=12`` in a clean clone of commit e1b741a, started at 16:42. In that
commit the ECO layout runs alone after the release sign-off, since the release sign-off summed to 21.7 GB in run 30
(the sign-off command's own process 9.4 GB, a routing tile 7.1 GB, power 2.6 GB, from a process sampler) and the
ECO's routing holds about 25 GB. ``make signoff`` writes the memory in use every 10 s, with each step's start and
end, to ``build/logs/<run>/memory.log``. A first start of 393a0f4 at 16:41 was stopped after about 30 s, before that
change.

The run was stopped at 17:29, in global routing, when trial run 33a had shown what its ECO would do. Up to then it
had rebuilt release 1.4 byte for byte: ``1_2_yosys.v``, ``3_place.odb`` and ``4_cts.odb`` equal run 27's.

Trial run 33a: new guides for every net
---------------------------------------

Trial run 33a ran ``make eco-layout`` of commit 393a0f4 on run 30's release database, which equals run 27's and run
33's, at twelve threads. The edit added its 94 cells as before. The route session destroyed every wire and routed
globally from the start (94 s, no overflow) and then in detail: 47,719 violations after the first iteration and 0
after the last, 25.6 GB at its peak. The one-corner lists then gave these misses.

.. list-table:: Trial run 33a, round 1 lists
   :header-rows: 1

   * - Mode and corner
     - Data pins over 304 ps
     - Hold worst
     - Setup worst
     - clk_quarter latest sink
   * - func SS
     - 6
     - 27.9 ps
     - 22.0 ps
     - 442.3 ps
   * - func FF
     - 2
     - -9.8 ps
     - 216.2 ps
     - 298.0 ps
   * - shift SS
     - 6
     - 19.6 ps
     - 889.4 ps
     -
   * - shift FF
     - 2
     - -9.8 ps
     - 943.4 ps
     -

The repair round put three BUFx6f slew buffers and eleven BUFx2 hold buffers into former filler sites
(``eco_functional_r1_slew1`` to ``slew3`` and ``eco_functional_r1_hold1`` to ``hold11``, on scan inputs of
``u_bin_stream`` and ``u_channel_monitor`` and five data pins there). With 108 added cells the ECO's sign-off would
fail its ``cells_added`` goal of 94, and clk_quarter's latest sink at 442.3 ps breaks release 1.4's insertion goal of
420 ps, which a frozen tree can't mend. So run 33 was stopped, and trial 33a was stopped too in the repair round's
routing, to give trial run 34 the memory.

``scripts/eco_wire_compare.py`` on the DEF of trial 33a's routed database against release 1.4's final DEF shows why.

.. code-block:: text

   nets         same  changed    new  removed
   signal      81091    76520     94        0
   clock         181     1174      0        0

   layer     before um     after um   change
   M5          32876.5      30919.8   -5.95%
   M6          78551.2      79697.8   +1.46%
   M7           2263.0       1473.6  -34.88%
   all        831449.5     827746.6 -0.45%

A global route from the start is not the release's: those guides came from the flow's global route and the
incremental rounds of its post-route ECO stage. The new one put a third less wire on M7 and 6% less on M5, the clock nets' layers (M5 to M7),
and moved 1,174 of the 1,355 clock nets' wires, while the post-route ECO stage had balanced the clock domains on the
release's wires.
Which setting or order made the difference was not traced.

Trial run 34: the release's guides kept
---------------------------------------

In commit 7f9c0e2 the edit session (``flow/eco_functional.tcl``) and the repair session
(``flow/eco_functional_repair.tcl``) wrap their changes in ``global_route -start_incremental`` and
``-end_incremental``, as ``flow/eco.tcl`` does, so that only the nets they change get new guides and every other net
keeps the release's. The route session (``flow/eco_functional_route.tcl``) destroys every wire and runs detailed
routing alone. Before routing, all 227 changed nets had guides, and 33 of 159,060 nets had none, as in the release.

Trial run 34 ran ``make eco-layout`` of that change on release 1.4's final database (sha1 7b909024) at twelve
threads. Its detailed routing had 48,099 violations after the first iteration and 0 after the seventh, in 30.7 min
and 25.2 GB. The lists gave no miss, so there was no repair round.

.. list-table:: Trial run 34, round 1 lists
   :header-rows: 1

   * - Mode and corner
     - Data pins over 304 ps
     - Clock pins over 60 ps
     - Hold worst
     - Setup worst
   * - func SS
     - 0
     - 0
     - 52.1 ps
     - 12.7 ps
   * - func FF
     - 0
     - 0
     - 9.1 ps
     - 216.8 ps
   * - shift SS
     - 0
     - 0
     - 15.6 ps
     - 889.6 ps
   * - shift FF
     - 0
     - 0
     - 5.7 ps
     - 943.5 ps

The lists' domain lines give the mean, earliest and latest sink of each divided domain. At SS clk_core's latest
sink is 415.1 ps and clk_quarter's 418.2 ps, against 415.0 and 418.1 ps in release 1.4 (run 27's own check).

The wires against release 1.4's final DEF:

.. code-block:: text

   nets         same  changed    new  removed
   signal      89377    68234     94        0
   clock         264     1091      0        0

   layer     before um     after um   change
   M2         232909.6     232898.0   -0.00%
   M3         295055.2     295216.5   +0.05%
   M4         189794.0     190070.1   +0.15%
   M5          32876.5      32929.1   +0.16%
   M6          78551.2      78528.9   -0.03%
   M7           2263.0       2267.3   +0.19%
   all        831449.5     831909.9 +0.06%

   cut        before      after   change
   V1         500822     501152   +0.07%
   V2         927760     927791   +0.00%
   V3         179257     179541   +0.16%
   V4          13059      13145   +0.66%
   V5           7486       7466   -0.27%
   V6            338        352   +4.14%
   all       1628722    1629447 +0.04%

The detailed router routes every net again, so most wires differ somewhere, but from the same guides: each layer's
length is within 0.2% of the release's.

The ECO layout took 42 min: edit 44 s, routing 30.7 min (25.2 GB), extraction 1.2 min, the four lists 2.6 min side
by side, fill 24 s and the final steps 6.8 min (5.4 GB).

Trial run 34's sign-off
-----------------------

``signoff run signoff/auriga_ubd_eco.toml -D run=t34 -j 10`` with an output folder of its own, on trial run 34's
build (its patched synthesis was made there by ``make eco-synth``), took 31 min:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 455 s
   PASS  drc          3 of 3 items passed, 1261 s
   PASS  slack        36 of 36 items passed, 956 s
   PASS  routing      5 of 5 items passed, 1859 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL auriga_ubd_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check passed but ``record``, which reads "runs/signoff.csv has no row for auriga_ubd_eco: run once with
--record, and commit it": the committed file holds release 1.4's rows only. In ``make signoff`` the ECO's sign-off
runs with ``--record``, which writes those rows. ``frozen`` gave 0 changes to pins, pin order, outline, clock tree
and placement, ``routing`` 0 violations, and ``drc`` 0 markers where run 30's ECO had 33 and 5.

The table sets the ECO's figures beside release 1.4's, from run 30's release sign-off, whose databases are run 27's.

.. list-table:: Release 1.4 and trial run 34's ECO at sign-off
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 30)
     - ECO (trial run 34)
   * - Setup func SS / TT / FF (ps)
     - 16.5 / 153.7 / 215.2
     - 12.7 / 156.0 / 216.8
   * - Hold func SS / TT / FF (ps)
     - 53.2 / 28.0 / 9.7
     - 52.1 / 28.6 / 9.1
   * - Setup shift SS / TT / FF (ps)
     - 889.8 / 925.2 / 943.6
     - 889.6 / 925.0 / 943.5
   * - Hold shift SS / TT / FF (ps)
     - 15.3 / 15.6 / 6.2
     - 15.6 / 16.0 / 5.7
   * - Worst data slew SS / TT / FF (ns, limit 0.32)
     - 0.3006 / 0.2286 / 0.2353
     - 0.3001 / 0.2296 / 0.2333
   * - Worst clock-pin slew at TT (ps, limit 60)
     - 26.82
     - 26.79
   * - clk_core port registers from their mean at SS (ps, limit 50)
     - 24.3
     - 25.0
   * - Power at TT, of it clock tree (mW)
     - 77.88, 12.91
     - 77.88, 12.91
   * - IR drop VDD / VSS
     - 0.62% / 0.51%
     - 0.62% / 0.51%
   * - Cells added, moved, removed
     - 
     - 94, 0, 0
   * - Nets rerouted
     - 
     - 69,385
   * - Wire length, vias
     - 831,449 um, 1,628,722
     - 831,910 um, 1,629,447

Setup at SS lost 3.8 ps on the release's worst path (``u_fft_engine.state[1]`` to
``u_fft_engine.u_twiddle_rom.table_word[5]``), which the edit does not touch: its wires were routed again. The own checks (``make eco-own-checks RUN=t34``) passed but ``check-clock-tree``:

.. list-table:: Clock figures (ps) on the final database, own check
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.4 (run 27)
     - ECO (trial run 34)
   * - Window SS / FF
     - 80
     - 62.3 / 57.0
     - 62.6 / 56.7
   * - clk_core insertion SS / FF
     - 350 at SS
     - 415.0 / 285.3
     - 415.1 / 285.3
   * - clk_half insertion SS / FF
     - 420 at SS
     - 406.9 / 261.0
     - 407.0 / 260.9
   * - clk_quarter insertion SS / FF
     - 420 at SS
     - 418.1 / 276.5
     - 418.2 / 276.7
   * - hclk insertion SS / FF
     - none
     - 142.5 / 90.4
     - 142.7 / 90.2
   * - Skew SS: clk_core, clk_half, clk_quarter, hclk
     - none
     - 59.2, 37.8, 62.1, 7.1
     - 59.6, 37.6, 62.2, 7.8
   * - Skew FF: clk_core, clk_half, clk_quarter, hclk
     - none
     - 48.3, 28.9, 48.3, 6.1
     - 48.1, 28.7, 48.1, 6.4
   * - clk_core port registers from their mean, SS / FF (120)
     - 25
     - 24.3 / 22.3
     - 25.1 / 22.9

The check fails at SS on clk_core's insertion, the pending miss of release 1.4, and on the port registers, 25.1 ps
against 25, 0.8 ps more than in release 1.4. Their latest register arrives at 399.4 ps. The tree's cells did not
change (``frozen`` passed), but 1,091 of the 1,355 clock nets' wires were routed again, and that moved it. The
tree is frozen, so this miss is listed, not mended.

The same build, with its own output folders, then went through the steps that the release run will take after
``make signoff``:

.. code-block:: text

   --record   N/A   record   17 figures were written to runs/signoff.csv, not compared
              SIGNOFF PASS auriga_ubd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
              27.5 min, 17.3 GB
   --release  PASS  record   19 of 19 items passed
              SIGNOFF PASS auriga_ubd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
              29.9 min, 17.6 GB

With both names in one file, ``--record`` added 17 rows under ``auriga_ubd_eco`` after release 1.4's 17 rows under
``auriga_ubd`` and left those as they were, and ``--release`` compared the ECO's figures with its own rows only.
Those rows stay in trial run 34's clone and are not committed. ``make eco-handoff RUN=t34`` wrote and read back
every view (HANDOFF PASSED); the integration notes compare them with release 1.4's.

Not checked or open
-------------------

- Release 2.0 is not made. Its clean ``make signoff`` (about 2 h 54 min of flow, 34 min of release sign-off, 42 min
  of ECO layout and 35 min of ECO sign-off, one after another) must start a session.
- Trial run 34 is a trial: its release database is a copy of run 30's, not a flow of its own. Its figures and its
  SIGNOFF PASS preview the clean run's and do not replace them, and its ``--record`` rows are not committed.
- The clk_core port registers miss their goal on trial run 34's ECO by 0.1 ps at SS. The clock tree is frozen for
  the ECO, so this stays a listed miss beside clk_core's insertion.
- Trial run 33a's repair round and its second lists were not run to the end.
