============================================
Trial Run 28: Release 2.0 ECO on Release 1.4
============================================

Trial run 28 tried the release 2.0 functional ECO (saturating event counters, ID 0x55424402) on release 1.4's
layout, after release 1.4 had landed. Its release files are copies of run 27's final database, GDS and
constraints under ``build/flow/r28``, so that nothing was written into run 27's build. The route step was run twice,
first without and then with the routing retry below; the second run is commit 75cb169. The run went through the patched synthesis,
the edit, the routing of the changed nets and the one-corner lists, and stopped there on a setup miss. It is not a
release, and no fill, GDS or sign-off was made.

Patched synthesis and edit
--------------------------

``make eco-synth RUN=r28 NUM_CORES=2`` synthesized the patched RTL with the release's settings in 5.5 min. The
counter flops keep their names, and no register was added.

``make eco-layout-edit`` found each counter's 16 flops and its increment event by name and connectivity, and ID's
bits 0 and 1 where the ID decode joins the read data. In 29 s and 1.6 GB it added 31 cells and removed only filler
under them:

.. list-table:: Cells of the edit
   :header-rows: 1

   * - Part
     - Cells
     - Function
   * - Each counter (dropped, report, start)
     - 4 OR4x1, 2 NOR2x1, 1 AO21x1
     - all-ones detect of the 16 QN outputs, and the event forced to none at 0xFFFF
   * - unconfirmed counter
     - 4 OR4x1, 2 NOR2x1, 2 AO21x1
     - the same, with one AO21 at each lane's event
   * - ID bit 0 (1 to 0)
     - TIEHIx1
     - ties the ID decode's input of the OA211 that joins bit 0 high
   * - ID bit 1 (0 to 1)
     - AND2x2
     - the ID decode joined to bit 1's read path

The edit removed 47 filler and decap cells, moved no cell, replaced none, reconnected 15 pins and left 103 nets to
route (31 new, the 64 counter QN nets that gained a load, six event nets and two ID nets). Its self-check, on the
cells' Liberty functions, found the counters wrapping and ID at 0x55424401 before the edit, and holding at 0xFFFF
and reading 0x55424402 after it, with 24 other reads unchanged.

Routing with every other wire held
----------------------------------

The routing session reads the edit's DEF, makes each of the 158,861 other routed nets special with its 2,887,011
shapes as special wires, and routes the changed nets alone. The first session took 12 min at twelve threads and
held 6.5 GB, against 30 min and 25 GB for the ECO stage's routing of every net. It ended with three shorts on M2,
each between a changed net and a held one:

.. code-block:: text

   violation type: Short
       srcs: net:_008249_ net:_054972_
       bbox = (61.5140, 171.3240) - (61.5830, 171.3420) on Layer M2
   violation type: Short
       srcs: net:_054937_ net:eco_saturate_dropped_half1_net
   violation type: Short
       srcs: net:_003844_ net:_054965_

A held wire can't be moved, so the route step now frees every held net that a pass shorts against, and routes it
again with the changed nets in the next pass. In the second run of the step the first pass gave the same three
shorts (13.9 min, 6.6 GB), and the second pass, with ``_054937_``, ``_054965_`` and ``_054972_`` freed, ended with
no violation (2.9 min, 6.3 GB). The splice then copied 106 nets (894.0 um of wire) into the edit's database, and
every other wire stayed as released.

Timing after the edit
---------------------

The four list sessions (one mode and corner each, 2.5 min, 2.9 GB) read:

.. code-block:: text

   functional round 1 func FF: hold worst 9.7 ps, setup worst 215.3 ps
   functional round 1 func SS: hold worst 53.2 ps, setup worst -50.0 ps
   functional round 1 shift FF: hold worst 7.0 ps, setup worst 943.6 ps
   functional round 1 shift SS: hold worst 15.4 ps, setup worst 889.8 ps
   eco-layout: setup missed after the edit, which the lists do not mend

No pin was over its slew limit. The setup miss is on the unconfirmed counter (first routing, -43.7 ps, TNS -63.2
ps at SS):

.. code-block:: text

   unconfirmed_count[10]/CLK                           381.9
   unconfirmed_count[10]/QN         SDFHx1     115.8   497.7
   eco_saturate_unconfirmed_group2  OR4x1       50.0   547.8
   eco_saturate_unconfirmed_half1   NOR2x1      65.2   613.0   (10.8 fF, 131.5 ps slew)
   eco_saturate_unconfirmed_event1  AO21x1      82.1   695.1
   _225662_ ... _225669_            carry chain        1252.0
   _225670_, _225671_               XOR2, AND2         1344.0   required 1300.2, slack -43.7

The edit gates the event at the head of the counter's carry chain, so the detect's three stages add to the whole
chain. For the unconfirmed counter the gates at the lanes' events sit at y 131 um, 35 um from the flops at y 170
um, and the NOR2x1 drives both over that distance. A structure with the detect in parallel with the carry chain
is the next step (release 2.0's job stays open).

Not done
--------

- No fill, final report, GDS, own check or sign-off was run on the ECO, since the edit misses setup.
- The ECO's equivalence with the patched RTL was not run by the sign-off command. The edit's self-check and a
  Yosys proof on the extracted cones (release 1.3's layout, before this trial) are the only logic checks so far.
