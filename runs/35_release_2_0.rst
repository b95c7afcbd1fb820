=====================
Run 35: Release 2.0
=====================

Release 2.0 is run 35, ``make signoff RUN=r35 NUM_CORES=12`` in a clean clone of commit 3c8fc1c, started at 20:44
in the session's first minute and run in one go. It rebuilt release 1.4 and made the release 2.0 functional ECO
(saturating event counters, ID 0x55424402) on its final database, routed from the release's guides (commit
7f9c0e2). The sign-off command gave SIGNOFF PASS as run on both configurations, with ``--record``, and
``--release`` on the ECO's configuration on the same build passed too. ``signoff/pending`` held only the project's
own ``clock_tree`` row. The build folder is ``build/flow/r35``, the ECO's is ``build/flow/r35/eco/layout``, and
``runs/signoff.csv`` is the output of both ``--record`` runs.

Commits made while the run was going changed only the survivor proofs (7f0120d) and documents, none of which the
run reads.

Time line
---------

The memory log of ``make signoff`` (``build/logs/r35/memory.log``) gives each step's start, length and the peak of
the machine's memory in use over it, samples every 10 s.

.. list-table:: Run 35's time line
   :header-rows: 1

   * - Step
     - Start
     - Length
     - Peak in use
   * - Flow to GDS, the patched synthesis beside it
     - 20:44
     - 150.9 min
     - 27.3 GB
   * - Release sign-off (``--record``), the release's own checks beside it
     - 23:15
     - 28.5 min
     - 26.1 GB
   * - ECO layout, alone
     - 23:43
     - 44.0 min
     - 25.0 GB
   * - Wire report against the release
     - 00:27
     - 0.4 min
     - 3.2 GB
   * - ECO sign-off (``--record``), the ECO's own checks and hand-off views beside it
     - 00:28
     - 28.6 min
     - 29.5 GB
   * - ``make signoff`` in all
     - 20:44
     - 4 h 12 min
     - 29.5 GB
   * - ``--release`` on the ECO's configuration, after ``make signoff``
     - 01:00
     - 28.1 min
     - not sampled

The ECO layout's own log (``5_eco_times.log``) gives the edit 50 s, the route 32.3 min at a peak of 25.5 GB, the
extraction 71 s, the four one-corner lists 2.5 min side by side, fill 22 s and the final steps 6.9 min (5.4 GB).
The flow took 2 h 31 min against run 27's 2 h 39 min on the same inputs. ``make signoff`` ended with an error, from
the own ``clock_tree`` check alone (below).

Release 1.4 rebuilt
-------------------

Every stage result of the flow equals run 27's, byte for byte (``scripts/stage_sha1.sh`` on both result folders):

.. code-block:: text

   1_2_yosys.v                 ceae2240871b  21889717  ceae2240871b  21889717
   3_place.odb                 62f2788baa35  80834456  62f2788baa35  80834456
   4_cts.odb                   7f568d34c6e3  84107000  7f568d34c6e3  84107000
   5_2_route.odb               e1b2b4a63682 238887091  e1b2b4a63682 238887091
   5_2_eco.odb                 4a374c9db763 238957783  4a374c9db763 238957783
   6_final.odb                 7b9090248c40 280218640  7b9090248c40 280218640
   first stage that differs from the first folder: none

The release sign-off (``signoff run signoff/auriga_ubd.toml -D run=r35 -j 12 --record``) gave the same verdict as
run 27's and the same figures in ``report.json``, but for the RTL simulation's run time:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 1694 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS auriga_ubd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks ran beside it and gave run 27's lines: every check passed but ``check-clock-tree`` at SS (after the
tree on all three insertions, on the final database on clk_core's insertion, 415.0 ps), and each bad case was
reported.

The ECO
-------

The edit added the 94 cells of trial run 34 at the same places (16 OR4x1, 8 NOR2x1, 4 AND3x4, 64 OR2x2, one
TIEHIx1 and one AND2x2), moved and removed none, and gave 227 nets new guides. The route from guides reported no
violation, and the one-corner lists no miss, so no repair round ran. The ECO's results equal trial run 34's, which
ran the ECO scripts of commit 7f9c0e2, which run 35's commit leaves unchanged, on a copy of the same release
database at the same thread count:

.. code-block:: text

   5_1_functional.odb   445cbd81c0ce 445cbd81c0ce
   5_2_eco.odb          cf6bafc607b2 cf6bafc607b2
   6_final.odb          a775b5c02537 a775b5c02537
   6_final.def          828c88ba1960 828c88ba1960
   6_final.v            db8ce8e226b2 db8ce8e226b2

``6_final.spef`` differs only in its date line, and ``6_final.gds`` only in the dates of its library and of its 230
structures. No net differs. The pictures mark the 94 cells in red, on the whole die and on the corner where they lie.

.. image:: 35_eco_cells.png

.. image:: 35_eco_cells_zoom.png

They and the README's layout picture were made from run 35's ECO DEF by ``scripts/eco_cells_picture.py`` (the zoom
with ``-rd window=25,135,100,175 -rd grow=0.3``) and ``scripts/layout_picture.py``.

The wire report (``make report-eco-wires``) against release 1.4's final DEF:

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

The ECO's sign-off
------------------

``signoff run signoff/auriga_ubd_eco.toml -D run=r35 -j 12 --record`` inside ``make signoff`` took 28.6 min:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 382 s
   PASS  drc          3 of 3 items passed, 986 s
   PASS  routing      5 of 5 items passed, 1697 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS auriga_ubd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` gave 0 changes to pins, pin order, outline, clock tree and placement. ``routing`` gave 0 violations, 0
shorts and 0 of 159,060 signal nets open, and ``drc`` 0 markers. ``equiv`` proved every one of the 121 outputs and
of the 22,551 registers' next states, clocks and resets, and the 653 macro inputs, equal to the patched synthesis,
and ``rtl`` matched that netlist to the patched RTL as in the release (23,462 of 23,478 next states proved, the
other 16 by random runs). Its ``report.json`` equals trial run 34's in every figure but the RTL simulation's run
time. The table sets it against the release sign-off of the same run, whose figures are release 1.4's.

.. list-table:: Release 1.4 and release 2.0 at sign-off, run 35
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.0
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
   * - Synthesized cells, placed cells
     - 158,267, 158,467
     - 157,912 (patched synthesis), 158,561
   * - Cells added, moved, removed; nets rerouted
     - 
     - 94, 0, 0; 69,385
   * - Wire length, vias
     - 831,449 um, 1,628,722
     - 831,910 um, 1,629,447

Setup at SS lost 3.8 ps on the release's worst path (``u_fft_engine.state[1]`` to
``u_fft_engine.u_twiddle_rom.table_word[5]``), which the edit does not touch, because its wires were routed again.
Hold in shift mode at FF lost 0.5 ps, on another path.

The release bars, ``signoff run signoff/auriga_ubd_eco.toml -D run=r35 -j 12 --release`` with an output folder of
its own, ran on the same build after ``make signoff`` had ended, from 01:00, in 28.1 min:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 1667 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS auriga_ubd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``--record`` had added 17 rows under ``auriga_ubd_eco`` after the 17 rows under ``auriga_ubd`` in
``runs/signoff.csv``, and ``--release`` compared the ECO's figures with its own rows. That file is committed as the
two ``--record`` runs wrote it.

Own checks
----------

``make eco-own-checks`` ran every own check on the ECO's final database and the patched synthesis, beside the
ECO's sign-off, each with its bad case, and each bad case was reported:

.. code-block:: text

   check-floorplan          passed  15.06 s, peak 882180 kB
   check-floorplan-cases    passed  15.45 s, peak 882136 kB
   check-utilization        passed  8.68 s, peak 768820 kB
   check-vt-share           passed  4.65 s, peak 765176 kB
   check-engine-depth       passed  11.28 s, peak 1058824 kB
   check-own-cases          passed  25.78 s, peak 1060920 kB
   check-clock-tree         FAILED  290.51 s, peak 2770780 kB
   check-clock-tree-cases   passed  285.66 s, peak 2772212 kB
   check-netlist-reset      passed  65.27 s, peak 2461584 kB
   check-netlist-latency    passed  80.17 s, peak 2461456 kB
   check-scan-shift         passed  132.43 s, peak 2461448 kB
   check-netlist-cases      passed  458.13 s, peak 2461516 kB

The figures: starting utilization 55.1%, SLVT 4.9% of cells and 4.4% of cell area, read to write-back 8 clk_core
cycles, frame latency 27 clk_quarter on the final netlist, and 16 of 16 scan chains shifting (1,664 shifts). The
clock check fails at SS on two lines:

.. code-block:: text

   [WARNING FLW-0961] FAIL eco SS: clk_core insertion 415.1 ps over 350
   [WARNING FLW-0961] FAIL eco SS: port registers 25.1 ps from their mean, over 25

The table sets the clock figures beside release 1.4's, from the release's own check in the same run, whose lines
equal run 27's.

.. list-table:: Clock figures (ps) on the final database, own check, run 35
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.4
     - Release 2.0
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

clk_core's insertion is release 1.4's pending miss. The port registers miss their goal by 0.1 ps at SS: the
latest of them arrives at 399.4 ps against 398.8 ps in release 1.4. The tree's cells did not change, but 1,091 of
the 1,355 clock nets' wires were routed again. The tree is frozen for the ECO, so both misses stay listed in
``signoff/pending``.

Hand-off views
--------------

``make eco-handoff RUN=r35`` ran beside the ECO's sign-off and gave HANDOFF PASSED, with every view read back
(abstract, netlist, supply netlist and GDS). Every view equals trial run 34's byte for byte, but for the dates in
the GDS and the SPEF, so the comparison with release 1.4's views in the integration notes holds for run 35: the LEF
and the pin table are identical, the SDCs have the same delays with other reference registers, and hrdata[1] is up
to 23.3 / 15.3 / 10.8 ps later at SS / TT / FF.

Not checked or open
-------------------

- The own ``clock_tree`` check fails on the ECO's final database at SS, on clk_core's insertion (415.1 ps against
  350) and on the clk_core port registers (25.1 ps against 25). Both are listed in ``signoff/pending``.
- The DRC deck ran on 108 of the die's 540 windows, as in every sign-off of this project.
- The Liberty comparison with release 1.4 was computed on trial run 34's views, which equal run 35's byte for byte,
  and was not run again on run 35's.

