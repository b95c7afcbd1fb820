=======================
Run 18: Release Attempt
=======================

Run 18 was started as the release run of release 1.2: ``make signoff RUN=r18 NUM_CORES=12`` in a clean clone of
commit 5a7cf9d. It was stopped in its ECO stage, because the ECO trial on run 17 (below) had just shown that the
stage wrote its database after extraction, which drops the detailed router's patches, and that database failed
the sign-off's routing and drc checks. The fix (commit 17f2384) writes the database before extraction. The same
build was then taken on from the routed database (``5_2_route.odb``) with 17f2384's ``make eco-install`` and
``make finish``, and the sign-off command ran on it with its own ``--out`` and no ``--record``. Run 18 is
therefore not a release, and release 1.1 (run 13) stays the current one. Its build folder is ``build/flow/r18``.
The sign-off command passed 28 checks and failed one, ``record``: power at TT reads
85.1 mW, and the figure recorded with release 1.1 is 79.9 mW (the check allows 1.6). A ``--record`` run writes
the new figures, which this run, not being the release run, did not.

Two starts before it were stopped and are not results: commit 1059706 at placement, when the ECO trial showed
that marking the untouched nets FIXED would exceed the machine's memory, and commit efb962a in the tree stage,
because the tree stage clears ``MAX_ROUTING_LAYER``, which ``flow/ndr_layers.tcl`` then read. Commit 5a7cf9d takes
the layer from the block.

What changed against run 17
---------------------------

- The tree builder's non-default rules above M7 take M7's width and spacing (``flow/ndr_layers.tcl``).
- Data nets are split at 32 loads by design repair (``flow/fanout.tcl``), the slew margin is 25% and the hold
  margin 15 ps.
- A register that the tree builder leaves on a branch net gets a BUFx4f leaf buffer of its own.
- ``make signoff`` runs ``make eco`` after detailed routing and before fill.
- ``make eco`` writes its database before extraction (17f2384, used from the ECO stage on).
- Run at twelve threads, against eight in runs 13 and 17.

Detailed routing: the cause of run 17's doubling
------------------------------------------------

Run 17's detailed routing took 90 min and peaked at 47.1 GB at eight threads, against 45 min and 23.5 GB in run
13; the machine needed a swap file made by hand. Both iterations' lines showed the same wire length, vias and
violations, while CPU time and memory per window doubled from the first 10% of the first iteration on:

.. code-block:: text

   run 13  Completing 10% ... elapsed 00:01:20, memory =  9336 MB;  20% 00:02:46, 15212 MB;  end of iteration 0 22083 MB
   run 17  Completing 10% ... elapsed 00:01:49, memory = 15821 MB;  20% 00:03:48, 27951 MB;  end of iteration 0 43797 MB

Trials ran ``detailed_route -droute_end_iter 1`` on run 17's global-routed database with one change each and read
the memory at the first progress lines. Memory barely depends on the thread count (run 17 at seven threads read
14.5 GB at 10%, at eight 15.8 GB), since the router holds a batch of windows at a time.

.. list-table:: Detailed-routing trials on run 17's ``5_1_grt.odb``, first iteration
   :header-rows: 1

   * - Trial
     - Threads
     - Memory at 10%
     - Memory at 20%
   * - run 13's database, unchanged
     - 7
     - 8.0 GB
     - not read
   * - M7 straps and V6 cuts removed (54 boxes, 1,728 vias)
     - 7
     - 14.7 GB
     - not read
   * - rule taken off the 30 nets that carry one
     - 7
     - 14.6 GB
     - not read
   * - global routing again with clock nets on M4 to M7
     - 7
     - 15.7 GB
     - not read
   * - 5,641 HB hold buffers swapped for buffers of equal width
     - 7
     - 14.5 GB
     - 26.6 GB
   * - ``MALLOC_ARENA_MAX=2``
     - 8
     - pin access three times slower, stopped
     - not read
   * - rules' M8, M9 and Pad spacing set to M7's 64 nm
     - 8
     - 8.0 GB
     - 13.8 GB

The tree builder (``-apply_ndr half``) writes four rules, CTS_NDR_0 to CTS_NDR_3, with double width and spacing on
every layer of the kit, the Pad layer's 2 um spacing included (``+ LAYER Pad WIDTH 40 SPACING 4000`` in the DEF).
Run 13 built its tree with ``-apply_ndr none`` and had no rule. The router sizes each window's surroundings by the
largest spacing of any rule, so a 4 um halo reached every window. Taking the off-net rule from the 30 nets did not
help, because the rules stay in the database. ``flow/ndr_layers.tcl`` now gives the rules' layers above the top
routing layer M7's width and spacing, after the tree and in the ECO stage; nothing is routed there.

Global-route estimates against extraction
-----------------------------------------

``make report-data-nets`` reads a run's global-routed database with the global router's parasitics and then the
sign-off SPEF of the same nets, one mode and corner at a time. On run 17 (2,485 data nets with 24 loads or more
or a span of 60 um or more), the extracted worst load slew over the estimate, on nets over 200 ps extracted:

.. list-table:: Slew, extracted over estimated, run 17
   :header-rows: 1

   * - Loads
     - SS median / 95th / worst
     - FF median / 95th / worst
   * - 2 to 15
     - 1.050 / 1.205 / 1.340
     - 1.102 / 1.199 / 1.199
   * - 16 to 31
     - 1.042 / 1.124 / 1.124
     - 1.063 / 1.134 / 1.134
   * - 32 to 63
     - 1.074 / 1.205 / 1.265
     - 1.150 / 1.350 / 1.460
   * - 64 and more
     - 1.102 / 1.254 / 1.704
     - 1.239 / 1.733 / 1.826

net16342 (107 loads in a 25 um box) read 236.5 ps estimated and 368.9 ps extracted at SS. The flow's SDC set no
fanout limit, so placement repair had grouped the loads of a high-fanout net by the hundred. Repair now splits data
nets above 32 loads (1,040 nets took 1,686 buffers in run 18's placement), and the slew margin rose from 20 to 25%,
which covers the worst ratio below 32 loads (1.34: 0.75 x 1.34 = 1.005 of the limit).

Hold, extracted against estimated, on the endpoints under 40 ps estimated (FF; SS had none but three in shift
mode):

.. code-block:: text

   func FF   22,521 endpoints: loss median 0.9, 95th 3.2, 99.9th 9.6, worst 22.3 ps
   shift FF  22,911 endpoints: loss median 0.9, 95th 3.4, 99.9th 12.1, worst 22.3 ps
   func FF   1 endpoint under 10 ps estimated, 43 under 15, 430 under 20; none at 15 ps or more failed extracted
   shift FF  2 under 10, 87 under 15, 503 under 20; none at 15 ps or more failed extracted

The one failing endpoint (the scan input of ``u_ddc.u_cic.lane_at[17]``) was repaired to 10.0 ps and read -2.0 ps;
the worst loss (22.3 ps) was on an endpoint estimated at 29.9 ps. The hold margin rose from 10 to 15 ps. On run
17's placement (a trial of the tree and global-routing stages, with the registers on branch nets moved
to the nearest leaf net instead of given a buffer), it cost 98 hold buffers: 5,870 against 5,772 after global
routing.

The ECO stage on run 17
-----------------------

``make eco`` ran on a copy of run 17's routed database (``5_2_route.odb``), then fill and the final stages, and the
sign-off command with ``--only slack,electrical,clocks,routing,drc`` and its own ``--out``. The stage added eight
cells, each listed in its log:

.. code-block:: text

   [INFO FLW-0984] net16342: 57 loads moved behind eco_slew_1
   [INFO FLW-0984] net12428: 41 loads moved behind eco_slew_2
   [INFO FLW-0985] u_fft_engine.g_envelope[0].centred[6]$_DFF_P_/CLK: behind eco_clock_1
   [INFO FLW-0985] ...g_level[3].g_group[1].in_c[11]$_DFF_P_/CLK: behind eco_clock_2
   [INFO FLW-0986] u_ddc.u_cic.lane_at[17]$_DFF_P_/SI: behind eco_hold_1      (and three more hold cells)

Its detailed routing is not incremental. The router visits every window of the die in its first iterations
whatever it is given. With every untouched net's paths marked FIXED it kept those nets (a trial on the flow's
example design showed every untouched net unchanged), but on run 17 it held 17.3 GB at 10% and 27.1 GB at 20% of
its first iteration, against 8.0 and 13.8 GB for a routing from no wires, and was stopped before the machine's
memory ran out. Only the FIXED path type keeps a net: the net-level wire type, clearing the other nets' guides
(the router then left its guides and never converged), running the router twice or ``-droute_end_iter`` did not.
The stage therefore destroys every wire and routes again from the guides: 51 min at six threads beside other
work, peak 26.8 GB, 0 violations after seven iterations.

The sign-off command on the result passed slack (36 of 36 items, setup +19.8 ps and hold +7.4 ps) and clocks (13
of 13), and failed three checks:

.. code-block:: text

   FAIL  electrical   fail slew/func/FF: 19 pins over; worst _208327_/B 0.3271 ns (at most 0.32)
   FAIL  drc          fail rule/V1.M2.EN.2: 34010 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  routing      fail rules/Corner_Spacing/M3: 11284 ...
                      note: no wire has a patch: extract_parasitics drops them, so write the database and
                      the DEF before it

The stage had written its database after its own "after" extraction. It now writes it right after routing, and
passes a database with nothing to mend on unchanged (commit 17f2384). The slew miss is a net that the stage had
split once: a single round of edits left 19 of its pins over the limit at FF. The stage makes one round only; in
run 18 no data pin was over its limit before the ECO, so this was not changed.

Flow
----

Each stage's time and peak memory, from the stage logs. Runs 13 and 17 ran at eight threads, run 18 at twelve.

.. list-table:: Stage time and peak memory
   :header-rows: 1

   * - Stage
     - Run 13
     - Run 17
     - Run 18
   * - synthesis
     - 6.0 min, 0.7 GB
     - 6.2 min, 0.7 GB
     - 6.2 min, 0.7 GB
   * - global placement
     - 10.0 min, 2.6 GB
     - 8.6 min, 2.6 GB
     - 8.1 min, 2.6 GB
   * - placement repair
     - 1.3 min, 1.6 GB
     - 1.4 min, 1.7 GB
     - 1.5 min, 1.7 GB
   * - clock trees and repair
     - 15.6 min, 3.4 GB
     - 16.7 min, 3.6 GB
     - 15.6 min, 3.6 GB
   * - global routing and repair
     - 16.4 min, 4.6 GB
     - 16.7 min, 4.5 GB
     - 16.6 min, 4.6 GB
   * - detailed routing
     - 44.5 min, 23.0 GB
     - 90.0 min, 46.0 GB
     - 36.1 min, 23.8 GB
   * - ECO (functional pass)
     - none
     - none
     - not logged; its routing 26.8 min, peak 28.3 GB
   * - final report
     - 5.4 min, 5.2 GB
     - 6.8 min, 5.1 GB
     - 6.2 min, 5.2 GB

The machine had no swap during run 18. The shift-hold stage and the ECO passes run through the flow's ``run``
target, which logs no time; the ECO's routing time and memory are the router's own lines.

.. code-block:: text

   placement repair  Found 1022 fanout violations; Inserted 1686 buffers in 1040 nets
   tree      3 register clock pins on branch nets given a leaf buffer; 7 tree buffers buffered at their loads
   balance   clk_core 6 stages, clk_half 5, clk_quarter 1
   repair    after the tree: hold margin 15 ps reached +10.2 ps (RSZ-0064 on u_lane[1].u_buffer.u_macro/ce_in)
   global route  Found 135 slew violations, 5 fanout violations; then 92 endpoints with hold violations
   detailed route  0 violations; 0 antenna violations
   ECO       before: 0 data pins over 304 ps, 0 clock pins over 60 ps; shift FF hold -1.7 ps worst
             23 hold cells (eco_hold_1 to eco_hold_23) on shift-mode D-pin endpoints of u_ddc and
             u_report_link, one existing cell moved by legalization; 48 nets changed, every net routed
             again from its guides, 0 violations
             after: func hold 19.1 ps SS, 7.5 ps FF in the stage's own timing

.. list-table:: Hold buffers by stage (``make report-hold-cells``; the ECO's cells are named eco_hold)
   :header-rows: 1

   * - Stage
     - Run 13
     - Run 17
     - Run 18
   * - after the tree
     - 8,917
     - 2,610
     - 3,470
   * - after the shift-hold stage
     - 12,212
     - 5,675
     - 5,710
   * - after global routing
     - 12,632
     - 5,772
     - 5,954
   * - ECO
     - none
     - none
     - 23

Clock tree
----------

``make check-clock-tree`` on the tree-stage database (placement wires) and on the final database (extracted):

.. list-table:: Clock figures (ps), run 17 against run 18
   :header-rows: 1

   * - Figure
     - Target
     - Run 17 tree
     - Run 17 routed
     - Run 18 tree
     - Run 18 routed
   * - window SS / FF
     - 80
     - 78.4 / 67.4
     - 87.0 / 75.7
     - 71.2 / 62.5
     - 90.9 / 85.4
   * - clk_core insertion SS
     - 350
     - not recorded
     - 432.3
     - 452.7
     - 446.3
   * - clk_half insertion SS
     - 420
     - not recorded
     - 396.3
     - 448.8
     - 407.2
   * - clk_quarter insertion SS
     - 420
     - not recorded
     - 421.8
     - 445.1
     - 432.6
   * - domain means SS: clk_core, clk_half, clk_quarter
     - not read
     - not read
     - not read
     - 427.2, 434.9, 409.5
     - 405.1, 395.6, 387.2
   * - domain means FF
     - not read
     - not read
     - not read
     - 289.0, 285.0, 271.0
     - 272.6, 254.1, 254.6

After routing both ends of the window are SRAM clock pins: a burst buffer on clk_half at 355.4 ps and an FFT store
on clk_core at 446.3 ps at SS, whose SRAM branch copy costs 49.4 ps and its pin wire 17.1 ps. The window grew
from run 17's after routing, at FF by 9.7 ps, where it now misses 80 ps as well. clk_core's balance chain is six
stages, 101 ps. At FF clk_core's mean lies 18.5 ps behind clk_half's and 18.0 ps behind clk_quarter's, against 4.0
and 18.0 ps after the tree; the specification's review (F4) predicted 14.5 ps.


Sign-off
--------

``signoff run signoff/auriga_ubd.toml -D run=r18 -j 12 --out`` (a folder of its own) on the build taken on from
the routed database:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  record       18 of 19 items passed
           fail power_mw: 85.147, recorded as 79.9 (within 1.6)
   SIGNOFF FAIL auriga_ubd (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
   rebuilt, levels, faults

.. list-table:: Sign-off figures, runs 13, 17 and 18
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 17
     - Run 18
   * - setup func SS / TT / FF (ps)
     - +25.8 / +161.5 / +223.3
     - +21.0 / not recorded / not recorded
     - +16.4 / +143.7 / +204.7
   * - hold func SS / TT / FF (ps)
     - +53.9 / +28.5 / +1.1
     - not recorded / not recorded / -2.0
     - +51.4 / +24.0 / +7.5
   * - hold shift SS / TT / FF (ps)
     - +11.1 / +11.8 / +1.1
     - not recorded / not recorded / -2.0
     - +11.0 / +11.6 / +4.7
   * - slew and clock-pin slew
     - met
     - 46 data pins, 2 clock pins over
     - met
   * - cell area (um2)
     - 22,629
     - 22,450
     - 22,654
   * - power at TT (mW), of it clock
     - 79.9, 15.1
     - 84.8, 20.0
     - 85.1, 20.0
   * - IR drop
     - 0.65%
     - 0.73% / 0.67%
     - 0.70% (4.9 mV)

The three misses of run 17 are closed at their causes or by the ECO stage: no data pin over the limit was left for
the ECO (the fanout bound), no clock pin over 60 ps (the lone registers' leaf buffers), and the shift-mode hold
misses at FF (-1.7 ps at worst before the ECO, on D pins of ``u_ddc`` and ``u_report_link``) took 23 hold cells.

On run 18's own databases ``make report-data-nets`` gave, at SS, a worst slew ratio of 1.304 below 16 loads, 1.160
for 16 to 31 and 1.090 for 32 to 63, with no net of 64 loads or more over 200 ps; the hold loss at FF was 14.4 ps
at worst (func) and 16.1 ps (shift), and no endpoint estimated at 15 ps or more failed extracted. These figures are
on a database whose wires the ECO routed again.

Size note
---------

The sign-off's size note counts 141,549 cells in run 17 against the 158,267 of synthesis. It counts the
synthesized netlist's instances less buffers and tie cells: run 17's ``1_2_yosys.v`` holds 158,274 instances, of
them 16,717 buffers, one tie cell and seven SRAMs (158,274 - 16,717 - 1 - 7 = 141,549); synthesis's 158,267 leaves
out the SRAMs only.

Not run
-------

The own checks of ``make signoff`` other than the clock check, the floorplan check and the reports above were not
run on run 18, nor ``make handoff`` or ``signoff run --release``, since it is not a release.
