========================
Auriga-UBD Design Review
========================

The table lists every fault that the reviews showed with a failing case (O for ordinary operation, L for limits
and resets, B for budgets, R for the second review of the plan, K for the review of the clock structure that
replaced the first one, F for the review of the fourth clock structure), with its fix in the Auriga-UBD Specification and the bench run or flow run that covers
it. W rows are weaknesses found while the design was built, and row C1 is the change of lane count that followed
the first synthesis.

The status comes from the runs named in each row. The bench runs named ``+test=...`` all pass on the RTL under
``signoff run --only bench``. The K rows were found by a reviewer who was given only the requirements and the
specification's clock, reset, mode and clock tree sections, and who timed the named cells in the ASAP7 SS and FF
libraries with assumed wire lengths. Figures that rest on the SRAM views are estimates, since the views have a
typical corner only.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - O1
     - The east port emitted at the input's clk_core phase, so the two hand-offs added 4 or 8 clk_core cycles
       depending on the alignment of ``fe_valid`` to clk_quarter. The alignment changes at every core reset, so
       the recorder's fixed delay was wrong after some resets.
     - serious
     - The last bin of a frame leaves exactly 108 clk_core cycles (27 clk_quarter) after the frame's last sample,
       for every alignment.
     - Every streaming run at all four alignments (``frame_latency``), ``+test=core_reset``, and the same runs on
       the final netlist
     - Pass on the RTL, netlist not run yet
   * - O2
     - The DDC had no channel filter. The half-band still passes 7.8 MHz from center at -6 dB, so both
       neighbours of a 6.4 MHz channel entered the capture at about the wanted level and QPSK was called 64-QAM.
     - serious
     - Channel filter after the half-band with one coefficient set per width, lengthened to 63 taps (R3).
     - ``+test=neighbours``
     - Pass on the RTL
   * - O3
     - The 5.12 Msym/s line lies at bin 335.54, so the peak bin's phase was about a quarter symbol off and the
       interpolated symbols carried ISI.
     - serious
     - The classifier snaps the peak to the nearest DOCSIS rate and removes the phase bias that the line's offset
       from the peak bin implies.
     - ``+test=rates``
     - Pass on the RTL
   * - O4
     - A bin holds up to three 6.4 MHz channels, so a start per bin either captured an idle channel or took every
       lane.
     - serious
     - Start events per channel from the channel monitor (R1, R2). A lane whose own filtered power stays under
       the confirm threshold releases itself and is counted as unconfirmed.
     - ``+test=shared_bin``
     - Pass on the RTL
   * - O5
     - A start on a channel whose lane still waited for the engine was neither captured nor counted, and one
       capture could hold the bursts of several modems.
     - serious
     - A capture ends 8 frames after its channel's end event or at 1,024 samples. A new start takes a free lane or
       is counted as dropped, and is never merged.
     - ``+test=busy``
     - Pass on the RTL
   * - L1
     - With the divider held in reset the divided clocks stopped, so their synchronous resets never acted. At the
       release clk_core read stale clk_quarter data as a false report while the west port already took samples.
     - serious
     - The divider is held clear for the whole synchronized reset, so a reset from an unknown power-up state
       leaves it known, and restarts as the reset ends. The domain resets stay asserted for eight clk_quarter
       cycles after the restart, so the divided domains see live edges of reset, and are released together
       on one clk_quarter edge. An earlier version cleared the divider only in the first two cycles of the
       reset, which the four-state reset check showed never happened from an unknown start.
     - ``+test=core_reset``, ``+test=resets``, sign-off gate-level runs from random and all-ones starts, the
       four-state reset check
     - Bench runs pass on the RTL. The four-state check passes on the synthesized netlist of the new RTL.
       Gate-level runs not run yet
   * - L2
     - The frame latency depended on the divider's restart phase. This is O1 found from the reset side.
     - serious
     - As O1.
     - As O1
     - As O1
   * - L3
     - Bursts on a busy channel vanished uncounted. This is O5 found from the side of all lanes busy.
     - serious
     - As O5, with COUNT_DROPPED read over AHB.
     - ``+test=busy``
     - Pass on the RTL
   * - L4
     - With ``hresetn`` passed through a synchronizer, the master's first transfer after the release met a slave
       still in reset and completed with OKAY, so a write was lost and a read returned 0.
     - serious
     - ``hresetn`` is the synchronous reset of the hclk domain, used directly and timed as an AHB input.
     - ``+test=ahb_reset``
     - Pass on the RTL
   * - L5
     - After ``hresetn`` alone the registers showed every channel disabled while the core kept its old shadow and
       went on reporting.
     - medium
     - A full shadow reload follows the end of either reset and every register write.
     - ``+test=ahb_reset``
     - Pass on the RTL
   * - B1
     - The divider stage, estimated at 121 to 195 ps at SS, stood against 70 ps between the two insertion
       limits, and 80 ps of skew in each domain allowed 150 ps between a late clk_quarter and an early clk_core
       register.
     - serious
     - Every sink of the three synchronous clocks, SRAM clock pins included, lies in one 80 ps window at SS and FF,
       with a matched stage on the clk_core path.
     - ``make check-clock-tree`` after the tree, after routing and on the final database, run 27
     - Met in release 1.4: 62.3 ps at SS and 57.0 ps at FF on the final database
   * - B2
     - The 205 x 120 um core left 2,060 um\ :sup:`2` for about 3,940 um\ :sup:`2` of halos and channels, so the
       starting utilization was near 62%.
     - serious
     - The core is the cell area over 0.54 plus macros, halos and channels, recomputed from each synthesis
       (282.7 x 166.3 um in Run 02).
     - Floorplan check in CI
     - In CI
   * - B3
     - With 80 ps of clk_core skew, port registers 205 um apart sat up to 62 ps from their mean, outside the
       sign-off window for port registers.
     - medium
     - clk_core port registers within 25 ps of their mean at SS and FF.
     - ``make check-clock-tree`` with all 120 registers, and the sign-off clocks check, run 27
     - Met in release 1.4: 24.3 ps at SS and 22.3 ps at FF on the final database
   * - B4
     - The AHB slave at the middle of the north edge sat over a burst buffer, so 86 AHB pins needed 84 um runs over
       macros.
     - medium
     - The slave sits above the delay line, and the AHB and scan pins on the north edge between x = 30 and 70 um.
     - Floorplan check in CI (pin sides, slave region)
     - In CI
   * - R1
     - Start events per bin fired only when the bin became occupied, so a burst on a second channel of an
       already occupied bin raised none and was lost uncounted.
     - serious
     - A monitor for each channel raises that channel's start and end events.
     - ``+test=shared_bin``
     - Pass on the RTL
   * - R2
     - A start gave a lane to every enabled channel in the bin, so one burst in a bin of three channels took all
       three lanes and starts elsewhere were dropped until the idle captures were released.
     - serious
     - Lanes go only to channels whose own monitored power rose.
     - ``+test=shared_bin``
     - Pass on the RTL
   * - R3
     - One multiplier gives 64 products per 64-cycle frame, about ten for each output of each lane's I and Q, which
       is too few taps to reject an adjacent channel at equal level.
     - serious
     - A symmetric 63-tap filter with four multipliers (128 products per frame with two lanes). The model gives an
       equal-level neighbour's rejection as 27.5 dB at 1.6 MHz, 37.1 dB at 3.2 MHz and 44.0 dB at 6.4 MHz, and
       24.5, 34.1 and 41.0 dB with a neighbour on each side (``python3 model/ddc.py``). Channels narrower than
       1.6 MHz share the 1.6 MHz set, so their neighbours within it are not separated. That part stays open. It
       affects the events, rate and phase of those channels only, since rates of 0.64 Msym/s and below never get
       a constellation.
     - ``+test=neighbours``, the model's rejection figures
     - Pass on the RTL. Narrow channels open, listed in the Auriga-UBD Specification, section 12
   * - R4
     - A channel counted as captured until its delayed capture ended, so the next burst 1 us after the previous
       one ended was ignored.
     - serious
     - The in-burst state is kept in undelayed time, so a start after an end takes another lane.
     - ``+test=busy``
     - Pass on the RTL
   * - R5
     - After a short burst the engine's zero fill cut the envelope's DC level into a pulse whose spectrum hid the
       rate line.
     - serious
     - The engine removes the mean before the load and scores only the windows around the allowed rate lines,
       each line against its own floor.
     - ``+test=short_burst``
     - Pass on the RTL
   * - R6
     - The DDC read the live configuration, so a register write during a capture retuned the lane in mid-burst.
     - medium
     - The lane copies the frequency, width and confirm threshold at allocation and keeps them until released.
     - ``+test=ahb_reset``
     - Pass on the RTL
   * - W1
     - A channel about one bin (15.625 MHz) from an active burst can raise a false start. The monitor samples each
       bin once per frame, so the burst's leakage into the channel's bin aliases onto the channel.
     - medium
     - None yet. The lane's confirmation, with the DDC's channel filter, releases the capture as unconfirmed, but
       the lane is busy for about 131 frames and further starts can be dropped.
     - No bench case, because the cases keep channel centers away from this spacing. The unconfirmed release is
       covered by ``+test=shared_bin``.
     - Open
   * - W2
     - The C42 metrics of 16-QAM and 64-QAM overlap at every length up to the 336 symbols of a full capture, so
       some bursts are reported with the other constellation: 34 of 160 clean full-length 5.12 Msym/s bursts of
       independent symbols in the model.
     - medium
     - None yet.
     - No bench case. The case generator only checks that each case burst is read correctly. ``make
       burst-study`` gives the share in the model.
     - Open
   * - W3
     - The engine can take a peak of the envelope floor over a weak 5.12 Msym/s line and report a wrong rate, in
       full captures too (1 of 160 clean full-length bursts in the model).
     - medium
     - None yet.
     - No bench case. ``+test=short_burst`` covers short bursts whose rate is read correctly. ``make
       burst-study`` gives the share in the model.
     - Open
   * - C1
     - With three lanes the first synthesis gave 162,540 cells against the planned 52,000 (Run 01). The
       requirements ask for the lane count nearest the planned size, within the accepted 2 to 3.
     - serious
     - ``LANES`` = 2, which gave 147,458 cells (Run 01). A third burst that starts while both lanes are busy is now
       counted as dropped. The count is still 2.8 times the plan, and that stays open. This change had no
       independent review.
     - Run 01, and every bench run at ``LANES`` = 2 (in ``+test=neighbours`` the last of three starts finds no
       lane)
     - Done, not reviewed independently. Size open
   * - K1
     - The stage budget reaches 350 ps on both paths only with every H-tree level at 25 ps. A level driving a
       75 um branch costs about 50 ps at SS, so the divided path comes to 354 ps and clk_core, padded to equal it,
       to 360 ps before OCV (372 and 378 ps with the 5% late derate). Trial run 06 measured 463.7 ps.
     - serious
     - Not met. The insertion limits are listed as open with the stage table of the routed run. Balancing the
       earliest sinks instead of the means would let clk_core land ahead of the divided clocks, but the gain is
       bounded by clk_core's own skew (62.5 ps in run 06) and was not taken.
     - ``make check-clock-tree`` stage table, runs 06 and 07
     - Open
   * - K2
     - The explanation under the measured stage table said that clk_quarter's tree is as deep as clk_core's and
       that the leaf stage is slow because of its cluster size. The table shows four levels against five, and a
       BUFx16f driving 30 sinks within 25 um takes 25 to 28 ps at SS. The balance chains on clk_half and
       clk_quarter were not described.
     - ordinary
     - The section now says that the latest leaves hang at the end of long branch wires from a wide branch
       buffer, that clk_quarter has one level fewer, and that every domain earlier than the latest is delayed at
       its root.
     - Specification, clock tree section
     - Done
   * - K3
     - The divider flops are clocked at the root, about 270 ps ahead of the clk_core sinks, so ``core_phase``,
       which reads their next state, needs about 250 ps of hold delay at FF against the 88 ps that the window
       bounds.
     - ordinary
     - The delay chains on the divider flops' readers are sized from their own hold slack at FF after the tree
       (FLW-0935, 6 and 7 BUFx2 in run 07). The divider flops are left out of the window and skew figures,
       because they are the divided clocks' sources. Deriving ``core_phase`` from a counter in the clk_core tree
       would remove the chains but changes the RTL and was not done.
     - ``signoff run`` hold at FF, run 07
     - Chains in place
   * - K4
     - A clk_core register that drives a clk_half SRAM pin needs about 141 ps of added delay at FF (window, OCV,
       50 ps SRAM hold, less clock to Q), more than the 88 ps bound.
     - ordinary
     - Hold is repaired at the tree and at global route with both corners. Registering each SRAM's inputs in its
       own domain was not done.
     - ``signoff run`` hold at FF, run 07 (estimate, SRAM view)
     - See run 07
   * - K5
     - In shift mode the scan-input delay chains are sized at SS. At FF the chains scale less than the trees, so
       hclk arrives about 26 ps early, and the SDFH D-pin hold check stays active with ``scan_en`` at 1, so
       hclk-to-clk_core paths fail hold by about 26 ps.
     - ordinary
     - Run 07's sign-off showed the miss (-64 ps at FF on 530 endpoints). The chains are now SLVT BUFx4f, which
       left the four domains within 18 ps at FF in run 13, and a shift-mode hold stage after the tree repairs
       the rest against the shift constraints at both corners (3,295 buffers in run 13).
     - ``signoff run`` shift mode at SS, TT and FF, run 13
     - Fixed: shift hold met at every corner in run 13
   * - K6
     - The divided domains' resets are registered on the divided clocks, which stop during the synchronized
       reset, so each divided domain takes one functional edge at the restart before its reset takes effect.
     - minor
     - None. The eight reset edges that follow clear every divided register before release. The bench checks the release figures in every run.
     - Every bench run, ``+test=core_reset``
     - Accepted
   * - K7
     - The stage budget has no clock-gate stage, and an ICGx4 adds 34 ps at SS.
     - minor
     - None needed. The synthesized netlist of run 07 has no clock-gate cell, so no sink passes one.
     - Run 07 synthesized netlist
     - Not applicable
   * - F1
     - The stage budget puts clk_core at 350 ps and the divided clocks at 375 ps at SS, but the balance steps
       delay clk_core until it is not ahead of either divided clock, so the balanced state needs clk_core at
       375 ps or more (388 ps with the divided stages timed from the library), 25 to 38 ps over its limit.
     - major
     - The stage budget (section 10.3) now follows the balance rule: clk_core's balance chain is 65 ps and
       clk_core ends level with the divided clocks at 375 ps, 25 ps over its limit, which is shown as the listed
       miss. The limits are unchanged.
     - Specification, stage budget; ``make check-clock-tree`` after routing, run 19
     - Fixed in the text; the clk_core insertion stays a listed miss
   * - F2
     - clk_core's balance stages stand on its root net behind the core buffer. At an assumed 48 fF root-net load
       a BUFx2 takes 118 ps with 238 ps of output slew, so five stages would cost about 138 ps, not 40.
     - major
     - None needed. The root net behind the core buffer drives the H-tree's top buffer and up to two SRAM
       branches, and the SLVT BUFx2 stages measured 15.7 to 21.4 ps each at SS (trial run 15 stage table). The
       120 ps stage of run 13 was a divided clock's root net, which carries that domain's SRAM branches.
     - ``make check-clock-tree`` stage table, trial run 15
     - Not a fault
   * - F3
     - The targets section bounded hold repair at FF by the window plus the 8 ps uncertainty and left out the
       5% OCV on the parted clock paths: a full 80 ps window needs 102.5 ps at FF and 112.5 ps at SS.
     - minor
     - The targets section now gives the bound with OCV and says that hold repair is sized from the timer.
     - Specification, clock tree targets
     - Fixed
   * - F4
     - The domains are balanced at SS only. The divider path scales by about 0.54 from SS to FF, the BUFx2 stages
       by 0.62 and the tree by 0.70, so clk_core, made level at SS, is about 14.5 ps late at FF, and
       divided-to-clk_core crossings then need about 68 ps of hold at FF.
     - minor
     - None in the balance. In release 1.4 (run 27) on the final database, after the ECO stage's balance on
       extracted wires, clk_core's mean arrival at FF lies 0.8 ps ahead of clk_half's and 6.2 ps behind
       clk_quarter's (23.4 and 2.9 ps ahead at SS). Of the 5,559 hold buffers, counted at FF by the clocks of the
       worst hold path through each (``make report-hold-crossings`` on run 27's final database), 51 lie on
       clk_half-to-clk_core and 119 on clk_quarter-to-clk_core paths, against 874 and 559 the other way and 2,820
       inside clk_core. Hold is met at every corner (+6.2 ps at worst, shift FF). The late clk_core costs under
       200 hold buffers, which is kept.
     - Clock check and hold buffers by crossing, run 27
     - Kept: measured, hold met
   * - F5
     - The clocking section gives the divider no reset and no phase, so the divided clocks could stay unknown or
       start in any phase after reset.
     - minor
     - None needed. The reset sequence (section 5) holds the divider clear through its D inputs for the whole
       synchronized reset, which fixes both divided clocks' phase at the release; the reviewer had the clock tree
       section only.
     - Four-state reset check on the netlist and the frame-latency runs at every alignment, runs 13 and 17
     - Not a fault
   * - F6
     - The divided multiplexers are inverting OAI21 cells and the core multiplexer a non-inverting AO21, so one
       scan_clk fed to all three would clock the divided trees on the falling edge in shift mode.
     - minor
     - None needed. The multiplexers and the gates on their scan inputs are synthesized from one clock
       multiplexer wrapper, so each scan input carries the polarity that its cell needs, and the scan shift
       simulation through every chain of the netlist passes.
     - ``make check-scan-shift``, runs 13 and 17
     - Not a fault
   * - F7
     - The section counts three SRAM clock pins on clk_half, where the delay line and three burst buffers give
       four.
     - minor
     - None needed. The block is built with two lanes (``LANES`` = 2), so clk_half has two burst buffers and the
       delay line.
     - Synthesized netlist, run 17
     - Not a fault
   * - F8
     - The section plans no divided clock or phase at a port on a divided clock.
     - minor
     - None needed. Every port of the block is registered on clk_core (section 7), and the divided domains meet
       the ports through crossings inside the block.
     - Port budgets in the sign-off, run 17
     - Not a fault
