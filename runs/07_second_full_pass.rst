=====================================
Run 07: Second Full Pass (make signoff)
=====================================

Run 07 is the first whole ``make signoff`` from a clean checkout: commit 1b047e3 was cloned into a folder of its
own and ``make signoff RUN=r06 NUM_CORES=8`` rebuilt synthesis, floorplan, placement, trees, routing, fill and
GDS, ran ``signoff run signoff/auriga_ubd.toml -D run=r06 -j 8 --record`` and then every own check with its bad
case. Its build folder is ``build/flow/r06``. Two attempts before it stopped at the floorplan (the divider flops
kept QN behind an inverting multiplexer, fixed in d163a7d) and in the tree stage (burst buffer clocks, fixed in
1b047e3); both were restarted from the stage that failed in the same folder.

What changed against run 05
---------------------------

- RTL: registers that always hold another register's value were removed (760de5a), citing run 05's rtl report.
- Synthesis: inferred arrays are mapped to registers before Yosys reshapes them, and ROM output registers and
  state encodings are kept (``-nordff -nofsm``), so that every register keeps its RTL name. The netlist has
  158,274 cells (157,519 at freeze).
- Clock structure: the root at the centre of the clk_core sinks with the multiplexers, divider flops and
  divided clocks' buffers, the divider on the core multiplexer's output, a pin buffer on the trunk, the shift
  balance on the scan inputs, and 25 um leaf clusters (run 06 record and the specification's clock tree
  section). Synthesis mapped the divided multiplexers to OAI21 cells that read the divider flops' QN, so the
  divider flops took DFFHQNx3 and no inverter stands in a clock path.
- FFT stores 1.08 um apart (rounded to 1.104 um by the pin grid), repair at global route back on.

Flow
----

Stage times at eight threads: synthesis 6 min, global placement 9 min, trees 16 min, global routing with repair
36 min, detailed routing 55 min (24.2 GB), final report 7 min. Global routing finished without overflow (20.7% of
the resources, M2 45.8%). Repair at global route, with both corners loaded, buffered 28 nets for slew and took
setup from 193 failing endpoints to +0.18 ps and hold to +0.38 ps with 670 hold buffers. Detailed routing ended
with no violation; the two M4 spacing markers of run 05 are gone with the 1.104 um gap between stacked stores.

Sign-off
--------

The sign-off command gave SIGNOFF FAIL on three checks that passed but still had rows in the pending list (rtl,
routing, record); those rows are removed, so the run is open on slack, clocks and electrical.

.. code-block:: text

   OPEN  slack        32 of 36 items passed
        fail setup/func/SS: -0.02715 ns, u_fft_engine.state[2]$_SDFFE_PP0P_/QN to
             u_fft_engine.u_twiddle_rom.table_word[16]$_DFF_P_/D; 6 of 45718 endpoints miss
        fail hold/shift/SS: -0.076821 ns, scan_in[11] to u_ahb_regs.reg_ch_freq[13]$_SDFFE_PN0P_/SI; 74 miss
        fail hold/shift/TT: -0.030523 ns, rst_core_n to u_clkgen.u_reset_sync.stage_first$_DFF_P_/D; 141 miss
        fail hold/shift/FF: -0.063552 ns, u_ahb_regs.reg_ch_thresh[72]$_SDFFE_PN1P_/QN to
             u_ahb_regs.u_config_shadow.cfg_ch_thresh[72]$_SDFFE_PP1P_/D; 530 miss
   OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 135 pins over; worst _279869_/A2 0.5419 ns (at most 0.32)
   OPEN  clocks       11 of 13 items passed
        fail slew/func/TT: 210.79 ps (at most 60), u_classifier.high_data[92]$_DFFE_PP_/CLK; 1 of 22551 pins
   FAIL  rtl          7 of 8 items passed    (only the stale pending row)
        note: not a full proof: 16 of 69494 compare points rest on 20000 random cycles

The table compares the sign-off of run 05 and run 07.

.. list-table:: Sign-off, run 05 against run 07
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - func setup at SS
     - -64 ps, 10 endpoints
     - -27 ps, 6 endpoints
   * - func hold, worst corner
     - -70 ps at FF, 346 endpoints
     - met at every corner (+1.7 ps at FF)
   * - shift hold, worst corner
     - -380 ps at SS, up to 1,294 endpoints
     - -77 ps at SS (74), -64 ps at FF (530)
   * - pins over the slew limit at SS
     - 457
     - 135
   * - clock pins over 60 ps slew at TT
     - 22 (183 ps)
     - 1 (210.8 ps)
   * - RTL-to-netlist match
     - 1,813 registers unmatched, 142 undecided
     - passes, 16 of 69,494 points by random cycles
   * - router violations
     - 2
     - 0
   * - static IR drop
     - 0.88%
     - 0.74%
   * - power at TT
     - 80.1 mW
     - 79.8 mW
   * - clock window after routing, SS / FF
     - 154.6 / 130.6 ps
     - 117.1 / 118.3 ps
   * - clk_core insertion at SS
     - 681.3 ps
     - 485.1 ps

Own checks
----------

``make signoff`` ran every own check after the sign-off command, each with its bad cases, which were all
reported.

.. list-table:: Own checks of run 07
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - pass, 55.3% at the start (54 +- 3)
   * - SLVT share
     - pass, 4.4% of cells and of cell area
   * - engine read to write-back
     - pass, 7 registers and 8 clk_core cycles on every store
   * - four-state reset on the final netlist
     - pass, no control output unknown after one core reset
   * - frame latency on the final netlist
     - pass, 108 clk_core cycles (27 clk_quarter) at all four alignments
   * - scan shift on the final netlist
     - pass, 16 chains, 1,664 shifts of scan_clk
   * - clock tree after the tree and after routing
     - fail, window and insertion (below)
   * - floorplan and scan targets
     - fail on this placement: the store channel's blockage ended 24 nm below the upper stores, whose origin
       place_macro rounds to the pin grid, and the check's 1.08 um stack gap did not allow that rounding (both
       fixed in b956dab, which passes on the CI placement)

Clock trees
-----------

The project's check after routing (``make check-clock-tree``, one corner at a time, extracted wires):

.. code-block:: text

   final SS clk_core    16164 sinks  mean  439.6  early  408.9  late  485.1  skew  76.3 ps
   final SS clk_half      232 sinks  mean  401.3  early  394.8  late  476.5  skew  81.7 ps
   final SS clk_quarter  5561 sinks  mean  439.0  early  417.7  late  511.9  skew  94.1 ps
   final SS window over clk_core, clk_half and clk_quarter 117.1 ps (394.8 to 511.9)
   final SS port registers 98  mean  440.4  early  425.0  late  455.3  from mean  15.4 ps
   final FF window over clk_core, clk_half and clk_quarter 118.3 ps (251.4 to 369.7)
   final FF port registers 98  mean  290.6  early  277.6  late  304.2  from mean  13.6 ps

After the tree the window was already 106.4 ps at SS. Its two ends were the burst buffers' clock pins, whose copy
buffers stood 120 and 147 um from the nearest clk_half leaf (501.2 ps), and one clk_quarter leaf 109 ps behind
its branch buffer, which stood at x = 146 um while its seven leaves lay between x = 47 and 83 um (471.4 ps).

Trial run 08 on run 07's placement
----------------------------------

The tree stage was run again on run 07's placed database with two changes to ``flow/cts_finish.tcl``, which were
committed after run 07 (b3b2924): an SRAM more than 50 um from every leaf of its domain takes a branch of copies
from the domain's root net, and a tree buffer far from its loads' centre (50 um for a branch buffer, 80 um for
an H-tree level buffer) is moved there. The check after the tree:

.. list-table:: After the tree, run 07 against trial run 08
   :header-rows: 1

   * - Figure
     - Run 07
     - Trial run 08
   * - window SS / FF
     - 106.4 / 91.3 ps
     - 66.6 / 46.1 ps
   * - latest sink clk_core / clk_half / clk_quarter, SS
     - 460.4 / 501.2 / 471.4 ps
     - 449.3 / 455.0 / 437.6 ps
   * - port registers from their mean, SS
     - 10.5 ps
     - 10.5 ps
   * - global route: setup, hold (both corners loaded)
     - +0.18 ps, +0.38 ps
     - +4.5 ps, +10.0 ps
   * - hold buffers at global route
     - 670
     - 482

A first form of the move, which moved every tree buffer 30 um off its loads' centre, also moved symmetric
H-tree level buffers and put the clk_core port registers 31.1 ps from their mean; the thresholds above keep the
H-tree levels in place. The trial was not routed.

Trial run 09: shift chains of SLVT cells
----------------------------------------

A second trial on run 07's placement built the shift-mode chains from BUFx4f SLVT cells, which scale from SS to
FF more like the trees than BUFx2 RVT, and freed ``scan_mode`` for the repair after the tree. The four domains
then agreed under scan_clk within 9 ps at SS and 11 ps at FF, hclk no longer early at FF:

.. code-block:: text

   shift clk_core    mean  671.8 ps at SS,  400.8 ps at FF after 1 buffers
   shift clk_half    mean  674.5 ps at SS,  393.9 ps at FF after 10 buffers
   shift clk_quarter mean  665.4 ps at SS,  393.7 ps at FF after 9 buffers
   shift hclk        mean  670.0 ps at SS,  404.7 ps at FF after 30 buffers

But the 49 chain buffers stand at the clock root and at the hclk multiplexer, and after them clk_half's mean had
moved 73 ps later in functional mode, the functional balance no longer converged (clk_quarter 30 ps short) and
repair after the tree added 9,762 hold buffers. A third trial (run 10) kept the BUFx2 chains and only freed
``scan_mode`` for the repair: the functional balance chased the same way (seven buffers on clk_core's root
against four), so the chase came from the ``scan_mode`` repair and not from the chain cells. Both changes were
dropped; the clock script keeps only the report of the shift means at FF. The slew on the inverted
``scan_mode`` net, and shift chains sized against both corners, remain open.

Causes and next steps
---------------------

- Setup: the twiddle ROM's output register now stays a register (synthesis ``-nordff``), so the ROM decode
  stands between the engine state and that register; a register on the ROM address, or the state decode
  duplicated, is the fix, and the engine's read-to-write-back has one cycle to spare.
- Shift hold: the scan-input delay chains are sized at SS only, and BUFx2 chains scale less than the trees
  from SS to FF; they must be sized against both corners. ``rst_core_n`` has its hold exception in the
  functional constraints only, and chain 11's scan input meets its first flop with no delay.
- The ASAP7 SDFH cells give their D-pin hold checks the condition ``!SE``, yet the shift-mode reports list
  D-pin endpoints (the hclk-to-clk_core pairs at FF, ``rst_core_n`` at TT) with ``scan_en`` held at 1. Whether
  those checks should apply in shift mode was not settled; they are treated as real misses.
- Slew: the inverted ``scan_mode`` net runs from the clock root to the hclk multiplexer, and under case analysis
  the resizer takes it for a constant; it needs the same treatment as ``scan_en``.
- Clock window and insertion: the trial's changes, then the divider stage and the trunk, which together cost
  about 200 ps at SS before the first tree level.

Not checked in this run: the clock script and floorplan changes committed after 1b047e3 through routing, and
``signoff run --release``.
