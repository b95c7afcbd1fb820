==========================================================
Trial Run 29: Release 2.0 ECO, Saturation Beside the Chain
==========================================================

Trial run 29 repeated trial run 28 on another copy of release 1.4's files (``build/flow/r29``), with the counter
edit rebuilt so that the all-ones detect no longer sits at the head of each counter's carry chain. It went through
the edit, the routing of the changed nets with every other wire held, the one-corner lists, and once through fill
and the final steps. No setup, hold or slew miss was listed. The ECO's sign-off and own checks were not run to an
end (below), so it is not a release.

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

An earlier pass of the same edit went on through fill, the final report and the GDS (7.5 min, 5.4 GB), and the
ECO's own checks on it passed the floorplan, utilization, Vt-share and engine-depth checks with their bad cases.
That database was then written over when the edit was run again, so the ECO's clock-tree and netlist checks, and
its sign-off, found no final database (``make eco-signoff`` had also stopped at once: two makes had rebuilt the
patched copy at the same time and patched each other's files). Steps that run side by side now only check that
the patched copy is current (``make eco-sources-current``), and fail if it is missing or stale.

Not done
--------

- The ECO's fill, final steps, sign-off (``signoff/auriga_ubd_eco.toml``: equivalence with the patched
  synthesis, the RTL match, ``[frozen]`` against release 1.4's database, timing, DRC, LVS) and its own clock-tree,
  reset, latency and scan checks were not run on this edit. They are release 2.0's job.
- ``make signoff`` now builds the ECO after the release and runs both sign-offs; it has been read with ``make -n``
  but not run.
