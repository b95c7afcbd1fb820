===============
Auriga-UBD Runs
===============

Each row is one flow run of the whole block at the SS corner. Timing is from
OpenSTA on the flow's database with placement parasitics and ideal clocks,
setup uncertainty and 5% OCV in. Hold, overflow and DRC count are given only
where the stage reached reports them.

.. list-table:: Flow runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core (ps)
     - WNS clk_quarter (ps)
     - TNS all (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 synthesis, LANES 3 and 2
     - 4f0ff45
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 20,237 (3 lanes), 18,549 (2 lanes)
   * - 02 placement, LANES 2
     - a652064
     - detailed placement
     - -378
     - -585
     - -58,878
     - not run
     - 0.099 (density)
     - not run
     - 20,015 with scan flops
   * - 03 placement, LANES 2
     - e2d8077
     - detailed placement
     - -158.5
     - met
     - -6,184
     - not run
     - not read
     - not run
     - 21,228 with scan flops
   * - 04 placement and trees, LANES 2
     - dd98eb6
     - clock trees
     - met (+30.7 placed, +4.7 after the tree)
     - met
     - 0
     - -173.6 in the flow, both corners loaded
     - not run
     - not run
     - 20,919 placed, without taps
   * - 05 first full pass
     - dd98eb6
     - GDS and sign-off
     - -64 (sign-off, extracted)
     - met
     - -171 setup
     - -70 func FF, -380 shift SS
     - 0 (global route)
     - 2 (detailed route)
     - 28,783 with macros

   * - 06 clock structure trials on run 04's placement
     - 83e5de6
     - clock trees
     - met (+4.1 after the tree, both corners loaded)
     - met
     - 0
     - met in the flow after repair
     - not run
     - not run
     - not read
   * - 07 second full pass (``make signoff``, build folder ``r06``)
     - 1b047e3
     - GDS and sign-off
     - -27.1 (sign-off, extracted)
     - met (+104.7)
     - -76 setup
     - func met (+1.7 FF), shift -77 SS
     - 0 (global route)
     - 0 (detailed route and sign-off DRC)
     - 22,738, and 29,058 with macros

   * - 08 trial: clock script of b3b2924 on run 07's placement
     - b3b2924
     - global route
     - +4.5 (global route, both corners loaded)
     - met
     - 0
     - +10.0 in the flow
     - 0
     - not run
     - not read

   * - 09 and 10 trials: shift chains of SLVT cells, scan_mode freed for repair
     - not committed
     - clock trees, stopped
     - not read
     - not read
     - not read
     - 9,762 hold buffers after the tree (run 09)
     - not run
     - not run
     - not read

   * - 11 to 13 trials: shift chains of SLVT cells, shift-hold stage, divided buffers at their multiplexers
     - 7463aa5 and uncommitted variants (Run 13 record)
     - clock trees and shift hold, stopped
     - +25.0 after the tree (trial 12, placement wires)
     - met
     - 0
     - 9,184 hold buffers after the tree (trial 12)
     - not run
     - not run
     - not read

   * - 13 third full pass (``make signoff``, build folder ``r13``)
     - 7463aa5
     - GDS and sign-off
     - +25.8 (sign-off, extracted)
     - met
     - 0
     - met in both modes at every corner (+1.1)
     - 0 (global route)
     - 0 (detailed route and sign-off DRC)
     - 22,629 (sign-off cell area)
   * - 14 to 16 tree trials on run 13's placement
     - fb118d2 as written
     - global routing (trial 14 stopped there)
     - +19.7 (trial 16, global routing)
     - met
     - 0
     - met at global routing (+10.0)
     - 0 (global route)
     - not run
     - 22,471 (trial 16, global routing)
   * - 17 fourth clock structure (``make signoff``, build folder ``r17``)
     - fb118d2
     - GDS and sign-off
     - +21.0 (sign-off, extracted)
     - met
     - 0
     - -2.0 at FF on one endpoint, both modes
     - 0 (global route)
     - 0 (detailed route and sign-off DRC)
     - 22,450 (sign-off cell area)
   * - 18 release attempt (``make signoff`` stopped in its ECO stage, taken on with the fixed stage)
     - 5a7cf9d, ECO 17f2384
     - GDS and sign-off
     - +16.4 (sign-off, extracted)
     - met
     - 0
     - met in both modes at every corner (+4.7)
     - 0 (global route)
     - 0 (detailed route, ECO routing and sign-off DRC)
     - 22,654 (sign-off cell area)
   * - 19 release 1.2 (``make signoff``, build folder ``r19``)
     - d4f8a16
     - GDS and sign-off, SIGNOFF PASS
     - +16.4 (sign-off, extracted)
     - met
     - 0
     - met in both modes at every corner (+4.7)
     - 0 (global route)
     - 0 (detailed route, ECO routing and sign-off DRC)
     - 22,654 (sign-off cell area)
   * - 20 BUFx8 leaf buffers on run 18's placement (trial)
     - fd8ddbb as written
     - global routing
     - +20.2 (global routing, repair margin)
     - met
     - 0
     - repaired at global routing (40 hold buffers)
     - 0 (global route)
     - not run
     - not read
   * - 21 ECO stage in one-corner sessions on run 18's routed database (trial)
     - as written after fd8ddbb
     - ECO through GDS (two rounds, 23 hold cells)
     - +18.7 before the ECO (func SS list)
     - met
     - not read
     - -1.7 at FF in shift mode before the ECO (23 endpoints), +4.7 after it
     - not read
     - 0 (ECO routing)
     - not read
   * - 22 release 1.3 (``make signoff``, build folder ``r22``)
     - 0b22cf5
     - GDS and sign-off, SIGNOFF PASS
     - +16.1 (sign-off, extracted)
     - met
     - 0
     - met in both modes at every corner (+4.3)
     - 0 (global route)
     - 0 (detailed route, ECO routing and sign-off DRC)
     - 22,430 (sign-off cell area)
   * - 23 clock window after routing on run 22's placement and routed database (trial)
     - 091c2d6, then 3d441f4
     - tree (BUFx16f SRAM copies, stopped); ECO through GDS (clock-pin driver, balance, three edits)
     - +10.8 (ECO lists, func SS, final)
     - met
     - not read
     - +6.2 at FF in shift mode (ECO lists, final)
     - not read
     - 0 (ECO routing)
     - not read
   * - 24 release 1.4 candidate (``make signoff``, build folder ``r24``)
     - 4bd680b
     - GDS and sign-off, SIGNOFF FAIL (electrical: one slew pin, 332.7 ps at SS)
     - +14.1 (sign-off, extracted)
     - met
     - 0
     - met in both modes at every corner (+6.9)
     - 0 (global route)
     - 0 (detailed route, ECO routing and sign-off DRC)
     - 22,430 (sign-off cell area)
   * - 25 slew buffer halfway, fourth ECO edit on run 24's ECO database (trial, build folder ``l24``)
     - 868d6e9
     - ECO edit through GDS; sign-off slack, electrical and clocks passed
     - +13.4 (sign-off, extracted)
     - met
     - not read
     - +5.6 at FF in shift mode (sign-off)
     - not read
     - 0 (ECO routing)
     - not read
   * - 26 ECO stage with both changes from run 24's routed database (trial)
     - 868d6e9
     - ECO stage (two edits) through fill; no slew or clock-pin miss listed
     - +13.6 (ECO lists, func SS, round 3)
     - met
     - not read
     - +4.7 at FF in shift mode (ECO lists, round 3)
     - not read
     - 0 (ECO routing)
     - not read
   * - 27 release 1.4 (``make signoff``, build folder ``r27``)
     - 5a8fa9f
     - GDS and sign-off, SIGNOFF PASS
     - +16.5 (sign-off, extracted)
     - met
     - 0
     - met in both modes at every corner (+6.2)
     - 0 (global route)
     - 0 (detailed route, ECO routing and sign-off DRC)
     - 22,430 (sign-off cell area)
   * - 28 release 2.0 functional ECO on release 1.4's layout (trial, build folder ``r28``)
     - 75cb169
     - edit, routing of the changed nets with the rest held, lists; stopped on setup
     - -50.0 (ECO lists, func SS)
     - missed on the unconfirmed counter
     - 0
     - met (+7.0 at FF in shift mode, ECO lists)
     - not run
     - 0 (held routing, second pass)
     - not read
   * - 29 release 2.0 ECO with the saturation beside the carry chain (trial, build folder ``r29``)
     - the commit of its record
     - edit, held routing, lists; no miss listed; sign-off not run
     - +16.5 (ECO lists, func SS, the release's own worst path)
     - met
     - 0
     - met (+7.0 at FF in shift mode, ECO lists)
     - not run
     - 0 (held routing, second pass)
     - not read
   * - 30 release 1.4 rebuilt and release 2.0 ECO (``make signoff``, build folder ``r30``)
     - 2ce0166
     - release: GDS and sign-off, SIGNOFF PASS (databases equal to run 27's); ECO: SIGNOFF FAIL on routing and drc
     - +16.5 (sign-off, extracted, both configurations)
     - met
     - 0
     - met in both modes at every corner (+6.2 release, +7.0 ECO)
     - 0 (global route)
     - release 0; ECO 33 corner-spacing violations at its wires (5 deck markers)
     - 22,430 release, 22,439 ECO (sign-off cell area)
   * - 31 release 2.0 ECO routing with the rule check after each splice (trial, build folder ``t31``)
     - 0b9c671
     - edit and held routing; stopped after six passes, not converging
     - not read
     - not read
     - 0
     - not read
     - not run
     - 33, 22, 13, 4, 6 corner-spacing violations at the changed nets (router's rule check)
     - not read
   * - 32 release 2.0 ECO routing with the nearby nets left routed (trial, on ``t31``)
     - 61f6d9c
     - one held-routing pass, splice and rule check
     - not read
     - not read
     - 0
     - not read
     - not run
     - 0 at the changed nets, 392 among the nearby nets (25 shorts)
     - not read
   * - 33 release 1.4 rebuilt and release 2.0 ECO (``make signoff``, build folder ``r33``), stopped
     - e1b741a
     - stopped at global route after trial 33a; ``1_2_yosys.v``, ``3_place.odb`` and ``4_cts.odb`` equal run 27's
     - not read
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - 33a release 2.0 ECO routed from new guides for every net (trial, on ``t31``)
     - 393a0f4
     - ECO routing and lists, repair round started, stopped in its routing
     - setup +22.0 at SS (ECO lists)
     - met
     - not read
     - -9.8 ps at FF (ECO lists), 11 endpoints; 14 repair cells
     - 0 (global route)
     - 0 router violations
     - not read
   * - 34 release 2.0 ECO routed from the release's guides (trial, build folder ``t34``)
     - 7f9c0e2
     - ECO layout, its sign-off and own checks on release 1.4's database
     - see record
     - see record
     - see record
     - see record
     - none (guides kept)
     - see record
     - see record
   * - 35 release 2.0: release 1.4 rebuilt and its ECO (``make signoff``, build folder ``r35``)
     - 3c8fc1c
     - release and ECO: GDS and sign-off, SIGNOFF PASS on both, ``--release`` on the ECO (release databases equal to run 27's, ECO's to trial run 34's)
     - +16.5 release, +12.7 ECO (sign-off, extracted, func SS)
     - met
     - 0
     - met in both modes at every corner (+6.2 release, +5.7 ECO)
     - 0 (global route)
     - 0 router violations, 0 deck markers, both configurations
     - 22,430 release, 22,439 ECO (sign-off cell area)
   * - 36 release 2.1: release database and its ECO with the handshake mend (``make signoff``, build folder ``r36``)
     - e4f7d11
     - release and ECO: GDS and sign-off, SIGNOFF PASS on both (release database on run 24's tree order, not run 27's)
     - +13.6 release, +13.2 ECO (sign-off, extracted, func SS)
     - met
     - 0
     - met in both modes at every corner (+4.7 release, +6.7 ECO)
     - 0 (global route)
     - 0 router violations, 0 deck markers, both configurations
     - 22,430 release, 22,439 ECO (sign-off cell area)

Runs 04 and 05 give the clk_core figures of the placement check, the flow
after the tree and sign-off on the routed GDS respectively, and the hold
figures of those stages; run 05's sign-off timing is extracted, one corner at
a time.

Run 03 took the RTL with the channel monitor, detector and engine pipelined
(commit e2d8077, before the DDC and lane stages were split) through the same
flow on the recomputed outline. Its placement check gave clk_core WNS
-158.5 ps over 140 endpoints and clk_quarter, clk_half and hclk met, against
-378 and -585 ps in run 02. The remaining clk_core misses were not read
before this record; the DDC and lane split that followed targets the groups
that failed in run 02.

Run 36 is the release run of release 2.1, made by one ``make signoff`` of e4f7d11 with ``--record`` on both configurations, on flow stages built just before it from the same flow inputs (Run 36 record). Run 35 is the release run of release 2.0, made by one ``make signoff`` from a clean clone of 3c8fc1c with ``--record`` on both configurations and ``--release`` on the ECO's (Run 35 record). Run 33 started ``make signoff`` with the ECO routed again from new guides and was stopped in its flow when trial run 33a showed that this needs 14 repair cells against the ECO's goal of 94; trial run 34 kept the release's guides for the nets that the edit leaves alone and needed none (Runs 33 and 34 record). Run 30 is the first whole ``make signoff`` with the release 2.0 ECO, from a clean clone of 2ce0166: the release passed and the ECO failed on corner spacing at its new wires, so release 2.0 was not made in that run, and trial runs 31 and 32 tried two fixes, neither of which served (Run 30 record). Trial runs 28 and 29 tried release 2.0's functional ECO on release 1.4's layout (Trial Run 28 and Trial Run 29 records). Run 27 is the release run of release 1.4, made by one ``make signoff`` from a clean clone of 5a8fa9f with
``--record`` (Run 27 record). Run 24 was the first candidate of release 1.4, made by one ``make signoff`` from a clean clone of 4bd680b; sign-off failed
on one slew pin that its ECO stage made, so it is not a release, and trial runs 25 and 26 tried the fix on its
databases (Run 24 record). Run 22 is the release run of release 1.3, made by one ``make signoff`` from a clean clone of 0b22cf5 with
``--record`` (Run 22 record), and trial run 23 follows its clock window after routing to its causes (Trial Run 23
record). Run 19 is the release run of release 1.2, made by one ``make signoff`` from a clean clone of d4f8a16 with
``--record`` (Run 19 record); its databases equal run 18's byte for byte. Trial runs 20 and 21 prepared release 1.3
(Trial Runs 20 and 21 record). Run 18 passed every sign-off check but the record comparison of power (Run 18 record); it was stopped in its ECO
stage and taken on from its routed database, so it is not a release. Run 17 built the fourth clock structure from a clean checkout of fb118d2 and failed sign-off on three small misses
(Run 17 record), so it is not a release. Run 13 is the release run of release 1.1, made by one ``make signoff`` from a clean
checkout of 7463aa5 (build folder ``r13``), with the sign-off command run once more on the same build after its stale pending rows were removed.
Run 07 was the release run before it (its build folder is named ``r06``). The records of the runs that decided
something follow the table's numbering; the report excerpts are in Run 07 Reports and Run 13 Reports.
