=====================
Run 36: Release 2.1
=====================

Release 2.1 is run 36. It mends the core-reset side of both hclk handshakes, in the same functional ECO on the
release's final database as release 2.0's counter and ID edit. The flow stages were built first, from 10:12, by
the commands that ``make signoff`` runs for them (``make cts``, the route target and ``make eco-finish`` with
``RUN=r36 NUM_CORES=12``) in a clean clone of b60f292. When the post-route ECO stage had written
``5_2_eco.odb`` at 13:33, that job was stopped before its fill step, the clone was brought to e4f7d11, and
``make signoff RUN=r36 NUM_CORES=12`` ran in it from 13:33 in one go. No flow input differs between the two
commits (``rtl/``, ``constraints/``, ``flow/config.mk`` and the flow scripts that the stages read), so ``make
signoff`` found every stage up to ``5_2_eco.odb`` current and ran fill and the final steps itself. The build
folder is ``build/flow/r36`` and the ECO's is ``build/flow/r36/eco/layout``.

Cause and fix
-------------

A core reset that began while a snapshot acknowledge was on its way to hclk cleared the acknowledge at edge F + 4
while the hclk side still held its request. The snapshot's load enable (request and no acknowledge) had no reset
term, so the snapshot loaded the cleared counters at F + 4 and in every later cycle of the reset, and the hclk side
copied them on the acknowledge that it had seen before the reset. Counter and STATUS reads then returned 0 until
the first snapshot after the release, and the 69-bit copy could change under the hclk edge that took it. The
configuration shadow had the same pattern the other way: a reload in flight when a core reset began was held over
the reset and loaded at the release, where an ``hresetn`` edge could clear the register file under it.

``eco/rtl.patch`` stops the snapshot from loading while ``rst_core`` is high, and makes the reload acknowledge
follow its request in a core reset without a load. The core then takes the register file only within 4 ns of the
hclk edge that launches a request, and a write that meets a reload in flight at a core reset waits at most one
round trip.

The layout edit (``flow/eco_functional.tcl``) adds four cells to release 2.0's 94. An INV and a NAND2 gate the
snapshot request's QN net with a copy of the reset, and every functional load of that net (one gate, which feeds
the load enable and the acknowledge) moves to the gated net. A NOR2 and an OR2 add request AND reset to the reload
acknowledge's next state. Before the edit the script checks each snapshot bit's next state in 8 random states of
its cone with every request and acknowledge value, and the two acknowledges' next states in every state of their
cones (4 and 32). After the edit it checks them against the patched RTL's functions. Two bad edits, run on the
floorplan database, stopped it: the reset taken inverted at the NAND2 (``[ERROR FLW-0868] snapshot[0] after the
edit: request 1, acknowledge 0, reset 0, held 0``) and a NAND2 in place of the NOR2 (``[ERROR FLW-0869] reload
acknowledge after the edit``).

The edit's lines on run 36's release database:

.. code-block:: text

   [INFO FLW-0863] snapshot: 69 registers load on a request and hold otherwise, as released
   [INFO FLW-0866] reload acknowledge: 5 registers in its cone, cleared by the core reset, as released
   [INFO FLW-0867] u_ahb_regs.u_status_crossing.u_snapshot_request_sync.q$_DFF_P_: reset from net16648, 8 buffers from rst_core, 12.1 um away
   [INFO FLW-0867] u_ahb_regs.u_config_shadow.reload_acknowledge$_SDFFE_PP0P_: reset from net18061, 2 buffers from rst_core, 18.9 um away
   [INFO FLW-0868] snapshot: 69 registers load on a request outside a core reset and hold otherwise
   [INFO FLW-0868] snapshot acknowledge: next state unchanged in 4 states
   [INFO FLW-0869] reload acknowledge: follows the request in a core reset, as released outside it (32 states)
   [INFO FLW-0826] 98 cells added, 236 nets to route

Tests
-----

Each new check fails on the frozen RTL with its own line and passes on the patched RTL (``make
eco-counter-bench``, ``make eco-top-bench``):

.. list-table:: New checks
   :header-rows: 1

   * - Bench
     - Frozen RTL
     - Patched RTL
   * - Counter unit, ``+test=snapshot_reset``: 480 resets (40 offsets over eight hclk cycles, lengths 39, 44
       and 60, four hclk phases)
     - ``read during a core reset, not the last snapshot``, 108 of 480 resets
     - BENCH PASS
   * - Configuration shadow unit (new): 480 resets around a reload's launch
     - ``reload acknowledge not seen within one round trip``, 246 of 480
     - BENCH PASS, longest round trip 3 hclk cycles
   * - Top level, ``core_reset``: 31 resets across the snapshot cycle, reads every hclk cycle
     - ``read during a core reset, not the last snapshot``, 8 of 31
     - BENCH PASS (424 reads in resets)
   * - Top level, ``core_reset``: 20 writes meeting a reload in flight when ``rst_core_n`` falls
     - ``write held by a reload in flight when rst_core_n fell``, 14 of 20, held up to 20 hclk cycles
     - BENCH PASS, held at most 2

The top-level checks sit in the ``core_reset`` run of the patched bench, which the sign-off command's bench and
gate-level checks run. The patched design's mutant draw (``signoff run signoff/auriga_ubd_eco.toml --only
coverage,mutants``, before the run) left the same eight survivors as releases 1.4 and 2.0, and its coverage passed.

Time line
---------

.. list-table:: Run 36's time line
   :header-rows: 1

   * - Step
     - Start
     - Length
     - Peak in use
   * - Flow to ``5_2_eco.odb``, ahead of ``make signoff``
     - 10:12
     - 3 h 20 min
     - not sampled
   * - Fill and final steps, the patched synthesis beside them
     - 13:33
     - 8.9 min
     - 6.2 GB
   * - Release sign-off (``--record``), the release's own checks beside it
     - 13:42
     - 34.3 min
     - 26.5 GB
   * - ECO layout, alone
     - 14:16
     - 63.5 min
     - 24.9 GB
   * - ECO sign-off (``--record``), the ECO's own checks and hand-off views beside it
     - 15:20
     - 39.9 min
     - 31.1 GB

The ECO layout's own log gives the edit 65 s, the route from guides 44.9 min at a peak of 25.3 GB (32.3 min in run
35), the lists 3.6 min, fill 33 s and the final steps 11.6 min. The route reported 0 violations and the lists no
miss (func SS setup +13.2 ps, shift FF hold +6.7 ps), so no repair round ran.

Release database
----------------

The stages equal run 27's up to ``4_0_tree.odb``. The tree stage took the other of its two orders (run 27's record,
Stage checksums), run 24's, so ``4_1_cts.odb`` (fb7f3569c06d), ``4_cts.odb`` (681ebdeb9fe2) and ``5_2_route.odb``
(9c5b51e559ca) are run 24's files, and the post-route ECO stage on them made the edits of trial run 26: a slew
and clock-pin round, then the balance (clk_core -2, clk_quarter -1), and a third list with no miss (func SS setup
+13.6 ps, shift FF hold +4.7 ps). ``6_final.odb`` is 57ddb7473ec3. The release sign-off
(``signoff run signoff/auriga_ubd.toml -D run=r36 -j 12 --record``) passed:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 2041 s
   SIGNOFF PASS auriga_ubd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the clone had no ``../shared`` beside it during that sign-off. The link was
added before the ECO's sign-off.

The ECO
-------

The edit added 98 cells (16 OR4x1, 9 NOR2x1, 4 AND3x4, 65 OR2x2, one TIEHIx1, one AND2x2, one INVx1 and one
NAND2x1), moved and removed none, and gave 236 nets new guides. The handshake cells stand at (76.0, 168.8) and
(76.1, 169.3) um beside the snapshot request's synchronizer, and at (64.9, 148.0) and (65.7, 148.2) um beside the
reload acknowledge. The pictures mark the 98 cells in red, on the whole die and on the corner where they lie.

.. image:: 36_eco_cells.png

.. image:: 36_eco_cells_zoom.png

They and the README's layout picture were made from run 36's ECO DEF by ``scripts/eco_cells_picture.py`` (the zoom
with ``-rd window=25,125,100,175 -rd grow=0.3``) and ``scripts/layout_picture.py``.

The wire report (``make report-eco-wires``) against run 36's release DEF:

.. code-block:: text

   nets         same  changed    new  removed
   signal      90031    67576     98        0
   clock         250     1105      0        0

   layer     before um     after um   change
   all        831391.1     832014.3 +0.07%
   cut        before      after   change
   all       1627994    1629899 +0.12%

The ECO's sign-off
------------------

``signoff run signoff/auriga_ubd_eco.toml -D run=r36 -j 12 --record`` inside ``make signoff`` took 39.9 min:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  frozen       5 of 5 items passed, 605 s
   PASS  gatesim      24 of 24 items passed, 1133 s
   PASS  drc          3 of 3 items passed, 1577 s
   PASS  rtl          7 of 7 items passed, 2087 s
   PASS  routing      5 of 5 items passed, 2371 s
   SIGNOFF PASS auriga_ubd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` gave 0 changes to pins, pin order, outline, clock tree and placement against run 36's release
database, and ``goals`` held the ECO to 98 cells added, 0 moved and 0 removed. ``equiv`` proved every one of the
121 outputs and of the 22,551 registers' next states, clocks and resets, and the 653 macro inputs, equal to the
patched synthesis. ``rtl`` proved 23,461 of 23,478 next states of that netlist equal to the patched RTL and the
other 17 by 64 random runs of 20,000 cycles (16 in release 2.0). ``gatesim`` passed the patched bench, with the new
``core_reset`` checks, on the patched synthesis and on the final netlist from three random starts and from all
ones. The table sets the two configurations of run 36 side by side (``report.json`` of each).

.. list-table:: Run 36's release database and release 2.1 at sign-off
   :header-rows: 1

   * - Figure
     - Release database
     - Release 2.1
   * - Setup func SS / TT / FF (ps)
     - 13.6 / 151.9 / 214.2
     - 13.2 / 153.8 / 215.4
   * - Hold func SS / TT / FF (ps)
     - 52.2 / 28.3 / 6.8
     - 52.2 / 28.3 / 8.6
   * - Setup shift SS / TT / FF (ps)
     - 890.1 / 925.4 / 943.7
     - 889.9 / 925.2 / 943.6
   * - Hold shift SS / TT / FF (ps)
     - 17.3 / 13.3 / 4.7
     - 14.7 / 15.5 / 6.7
   * - Worst clock-pin slew at TT (ps, limit 60)
     - 25.5
     - 25.3
   * - clk_core port registers from their mean at SS (ps, limit 50)
     - 25.7
     - 25.1
   * - Power at TT, of it clock tree (mW)
     - 77.88, 12.91
     - 77.88, 12.91
   * - IR drop VDD
     - 0.62%
     - 0.62%
   * - Synthesized cells, placed cells
     - 158,267, 158,463
     - 157,826 (patched synthesis), 158,561
   * - Wire length, vias
     - 831,391 um, 1,627,994
     - 832,014 um, 1,629,899

Release 2.0's ECO sign-off (run 35) read setup +12.7 ps at SS and hold +5.7 ps in shift mode at FF.

Own checks
----------

``make eco-own-checks`` ran every own check on the ECO's final database and the patched synthesis, beside the
ECO's sign-off, each with its bad case, and each bad case was reported. Starting utilization 55.1%, SLVT 4.9% of
cells and 4.4% of cell area, read to write-back 8 clk_core cycles, frame latency 27 clk_quarter on the final
netlist, the four-state reset check passed, and 16 of 16 scan chains shifted (1,664 shifts, 22,549 flops). The
clock check fails at SS on its two pending lines:

.. code-block:: text

   [INFO FLW-0963] eco SS window over clk_core, clk_half and clk_quarter 64.0 ps (355.2 to 419.2)
   [WARNING FLW-0961] FAIL eco SS: clk_core insertion 415.1 ps over 350
   [WARNING FLW-0961] FAIL eco SS: port registers 25.2 ps from their mean, over 25
   [INFO FLW-0963] eco FF window over clk_core, clk_half and clk_quarter 56.6 ps (228.7 to 285.4)
   [INFO FLW-0965] eco FF port registers 120  mean  253.0  early  240.3  late  276.0  from mean  23.0 ps

On run 36's release database the same check read 415.7 ps and 26.0 ps at SS (release 1.4 in run 27: 415.0 and
24.3 ps), so the port-register miss comes from the tree order, not from the ECO. ``make signoff`` ended with an
error from these own-check failures alone, as in run 35. ``make eco-handoff RUN=r36`` gave HANDOFF PASSED with every
view read back.

Not checked or open
-------------------

- The own ``clock_tree`` check fails at SS on clk_core's insertion (415.1 ps against 350) and on the clk_core port
  registers (25.2 ps against 25). Both are in ``signoff/pending``.
- ``--release`` was not run on release 2.1 (it passed on release 2.0 in run 35).
- Run 36's release database is not run 27's byte for byte (tree order above), and its own checks and sign-off
  stand for that database only.
- The release 2.1 views were not compared arc by arc with release 2.0's or release 1.4's.
- The DRC deck ran on 108 of the die's 540 windows, as in every sign-off of this project.
- The flow stages ahead of ``make signoff`` were not sampled for memory.
- The race that the configuration-shadow mend removes (an ``hresetn`` edge at the core's release with a reload
  held over the reset) cannot show in zero-delay simulation. The new benches show the changed handshake, not the
  race itself.
