==========================================================
Trial Run 29: Release 2.0 ECO, Saturation Beside the Chain
==========================================================

Trial run 29 repeated trial run 28 on another copy of release 1.4's files (``build/flow/r29``), with the counter
edit rebuilt so that the all-ones detect no longer sits at the head of each counter's carry chain. It went through
the edit, the routing of the changed nets with every other wire held, the one-corner lists, fill and the final
steps. No setup, hold or slew miss was listed, and the sign-off command's equivalence and ``[frozen]`` checks
passed on its final database. The full sign-off and the own checks were not run, so it is not a release.

The edit
--------

At 0xFFFF every bit of a counter is 1, so holding the count means forcing each bit's next state to 1 while the
core reset is low. The edit now ORs a ``full`` term into each bit's D pin, beside the carry chain:

.. list-table:: Cells of the edit, by counter
   :header-rows: 1

   * - Cells
     - Function
   * - 4 OR4x1, 2 NOR2x1
     - all-ones detect of the 16 QN outputs, as in trial run 28
   * - 1 AND3x4
     - ``full``: both halves of the detect and a copy of the core reset's low-active net, taken within 20 um of the
       bits from the reset tree (7 or 8 buffers from ``u_clkgen.rst_core``)
   * - 16 OR2x2
     - each bit's next state ORed with ``full``

With ID's TIEHIx1 and AND2x2, the edit adds 94 cells (16 OR4x1, 8 NOR2x1, 4 AND3x4, 64 OR2x2, one TIEHIx1, one
AND2x2), moves none, replaces none, removes 133 filler and decap cells under them, moves 66 pins and leaves 227 nets
to route. It took 31 s and 1.6 GB. Its self-check passed on the cells' Liberty functions:

.. code-block:: text

   [INFO FLW-0822] the four counters hold at 0xFFFF
   [INFO FLW-0825] ID reads 0x55424402, 24 other reads unchanged
   [INFO FLW-0826] 94 cells added, 227 nets to route

Routing and timing
------------------

At four threads the first routing pass took 19.8 min (7.7 GB) and left six violations, two of them against held
nets (``_007319_``, ``net19770``). The second pass, with those two freed, took 7.9 min (5.3 GB) and left none, and
229 nets (1,013.6 um of wire) were spliced in. Every other wire is the release's.

.. code-block:: text

   functional round 1 func FF: hold worst 9.7 ps, setup worst 215.3 ps
   functional round 1 func SS: hold worst 53.2 ps, setup worst 16.5 ps
   functional round 1 shift FF: hold worst 7.0 ps, setup worst 943.6 ps
   functional round 1 shift SS: hold worst 15.4 ps, setup worst 889.8 ps

Setup at SS is release 1.4's own worst (+16.5 ps, a path the edit does not touch), against -50.0 ps in trial run
28. No data or clock pin was listed over its slew limit, so no repair round ran. An earlier edit of the same
structure, whose ``full`` term took the core reset from the last buffer before the bits, left the unconfirmed
counter at +38.4 ps. With the copy nearer the root, no counter path is below the release's worst.

Fill, final steps and the logic checks
--------------------------------------

``make eco-layout-finish RUN=r29`` then wrote the ECO's fill, final database and GDS (7.5 min, 5.4 GB). The
sign-off command ran on it with ``--only frozen,equiv,goals`` and its own ``--out``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 102 s
           22551 of 22551 registers' next states proved equal to the synthesised netlist
           121 of 121 outputs proved equal to the synthesised netlist
   PASS  frozen       5 of 5 items passed, 175 s
           pins, pin_order, outline, clock_tree, placement: 0 changes
   ERROR goals        3 of 8 items passed
           cells_added 94 (at most 94), cells_moved 0 (at most 0), cells_removed 0 (at most 0)

Equivalence compares the ECO's final netlist with the patched RTL's synthesis, and ``[frozen]`` compares its
layout with release 1.4's final database. The goals check ran without the bench and layout checks that measure
the locked goals' figures, so those five items had nothing to read; the ECO's own three targets passed. The run
counted 229 nets rerouted.

An earlier finish of the first version of this edit passed the ECO's own floorplan, utilization, Vt-share and
engine-depth checks with their bad cases. The edit was then run again, which cleared that database, so the ECO's
clock-tree and netlist checks found no final database. ``make eco-signoff`` had also stopped at once: two makes
had rebuilt the patched copy at the same time and patched each other's files. Steps that run side by side now
only check that the patched copy is current (``make eco-sources-current``), and fail if it is missing or stale.

Not done
--------

- The full sign-off of the ECO (the RTL match, bench and gate-level runs on the patched copy, timing, DRC, LVS,
  power) and its own clock-tree, reset, latency and scan checks were not run on this edit. They are release 2.0's
  job.
- The worst counter path is +95.2 ps at SS (unconfirmed, against +143.6 in the release): bit 0's QN runs 35 um to
  its OR4.
- ``make signoff`` now builds the ECO after the release and runs both sign-offs; it has been read with ``make -n``
  but not run.
