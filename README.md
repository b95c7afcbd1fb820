# Auriga-UBD

Auriga-UBD is the upstream burst rate and format detector of a DOCSIS 4.0 headend monitor SoC. It takes a
250 MHz-wide complex slice of the return band, streams the power of every bin of a windowed 16-point FFT
channelizer, watches eight programmed channels for burst starts, captures each burst through a time-shared DDC from
a 2 us delay line into one of two lane buffers, finds the symbol rate and timing phase from a 1,024-point FFT of the
squared envelope, classifies the constellation from normalized C42, and reports each burst over a 64-bit
valid/ready link. It is implemented flat in ASAP7 with OpenROAD-flow-scripts at a 1.0 GHz core clock, two divided
clocks, an asynchronous 200 MHz AHB-Lite clock and sixteen scan chains.

![Routed layout, run 07](runs/layout_routed.png)

The picture is the routed block of run 07: the delay line at the south edge left of centre, the two burst
buffers against the north edge, the four FFT stores in a 2 x 2 block at the south-east, and the logic around
them. The clock trees of the same run are drawn over the macros in [runs/clock_tree_routed.png](runs/clock_tree_routed.png).

**Release 1.0, not signed off.** Release 1.0 is the design built by run 07, `make signoff` in a clean
checkout of commit 1b047e3. The run was started at an earlier commit, stopped at the floorplan and again in the
tree stage, and resumed each time in the same folder from the stage that stopped, after commits d163a7d and
1b047e3 fixed the cause. No input of a stage that had already finished changed between those commits.

The sign-off command gave SIGNOFF FAIL, failing only on three pending rows that the run itself closed (rtl,
routing and record now pass, and their rows are removed). What remains failed under rows of the pending list: setup misses by 27 ps on 6 endpoints, shift-mode hold misses at every corner, slew on 135
pins, one clock pin's slew, and the project's clock window and insertion limits. Every miss stands in
`signoff/pending` with its figure and cause.

## Targets and results

The table gives every target with its measured figure and the run that made it. Runs are recorded in
[runs/](runs/runs.rst); run 07's sign-off figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame latency, west last sample to east last bin | constant, at most 28 clk_quarter | 27 in every frame of every bench run; 27 (108 clk_core cycles) on the final netlist at all four alignments | `signoff` bench, run 07; `make check-netlist-latency`, run 07 |
| Engine throughput, sustained | at most 4,096 clk_core a burst | 3,716 (`burst_cycles`) | `signoff` bench workload, run 07 |
| Engine SRAM read to write-back | at most 9 clk_core | 8 (7 registers and the SRAM read) on every store | `make check-engine-depth`, run 07 |
| Line and branch coverage | 90% | 95.6% and 91.7% | `signoff` coverage, run 07 |
| Mutants, all and control | 85% and 70% | 90.0% (27 of 30) and 75.0% (15 of 20) | `signoff` mutants, run 07 |
| Cells, synthesized | plan 158,000, at most 316,000 | 158,267 (LANES = 2) | `signoff` size, run 07 |
| Outline | die at most 51,387 um2, aspect 1.65 to 1.75 | 293.706 x 174.960 um (51,387 um2), aspect 1.679; 55.3% starting utilization | `signoff` goals, `make check-utilization`, run 07 |
| Setup at SS with 5% OCV, routed and extracted | met | func -27 ps on 6 endpoints (u_fft_engine state to the twiddle ROM register); shift +1,454 ps | `signoff` slack, run 07 |
| Hold at SS, TT and FF | met | func met at every corner (FF +1.7 ps); shift -77, -31 and -64 ps | `signoff` slack, run 07 |
| Clock window, all synchronous sinks | 80 ps at SS and FF | 117.1 ps SS, 118.3 ps FF after routing; 66.6 and 46.1 ps after the tree with the clock script committed after run 07 (trial) | `make check-clock-tree`, run 07 and trial run 08 |
| Insertion, clk_core and divided clocks | 350 and 420 ps | clk_core 485.1 ps SS (335.7 FF), clk_half 476.5, clk_quarter 511.9 ps SS | `make check-clock-tree`, run 07 |
| clk_core port registers from their mean | 25 ps | 15.4 ps SS, 13.6 ps FF | `make check-clock-tree`, run 07 |
| SLVT share | at most 35% of cells | 4.4% of cells and of cell area | `make check-vt-share`, run 07 |
| Slew, capacitance, fanout | library limits | 135 pins over the slew limit at SS (worst 0.542 ns on the clock multiplexers' select inputs) | `signoff` electrical, run 07 |
| Clock-pin slew | 60 ps at TT | 210.8 ps on 1 of 22,551 clock pins | `signoff` clocks, run 07 |
| Static IR drop | 3% per rail | 0.74% (5.1 mV) | `signoff` ir, run 07 |
| Power, workload at TT | reported | 79.8 mW, of it 28.2 mW SRAM (estimate from the specification's macro figures) | `signoff` power, run 07 |
| DRC, LVS, routing | clean | DRC 0 (on 108 of 540 windows), LVS pass, 0 router violations; the kit has no antenna rules | `signoff`, run 07 |
| RTL to netlist, netlist to netlist | proved | rtl: 69,478 of 69,494 points proved, 16 by 20,000 random cycles; equiv passes | `signoff` rtl and equiv, run 07 |
| Gate-level simulation | every bench run | 24 of 24 on the synthesized and the final netlist | `signoff` gatesim, run 07 |
| Four-state reset, one core reset | no unknown control output | pass on the final netlist: no control output unknown after one core reset | `make check-netlist-reset`, run 07 |
| Scan shift | every chain | 16 of 16 chains shift on the final netlist, 22,549 flops (the two divider flops are off the chains) | `make check-scan-shift`, run 07 |
| Floorplan and scan targets | floorplan table | failed on run 07's placement (store channel 24 nm short, stacked stores' 1.104 um gap); passes on the CI placement of b956dab | `make check-floorplan` |

## Status

- Closed: RTL, reference model and bench (exact timing phase), coverage and mutants, equivalence and the
  RTL-to-netlist match, constraints for both modes, floorplan, power grid and IR drop, routing without DRC or
  router violations, LVS, functional hold at every corner, hand-off views (`make handoff`) and integration notes.
- Open, each in `signoff/pending`: functional setup (-27 ps, a ROM decode that synthesis now keeps ahead of its
  output register), shift-mode hold (scan-input delay chains sized at SS only, and no hold exception on
  `rst_core_n` in shift mode), slew on the inverted `scan_mode` net and 134 other pins, one clock pin's slew, the
  80 ps clock window and the insertion limits.
- The insertion limits have been missed by three clock structures (runs 05 and 07 and the trial after run 07):
  the divider stage and the trunk from the west pin cost about 200 ps at SS before the first tree level. The best
  figure is clk_core 449.3 ps after the tree (trial, committed as `flow/cts_finish.tcl` at b3b2924).
- Commits after 1b047e3 change documents, the store channel's blockage and the floorplan check's gap limit
  (b956dab), and the clock script (b3b2924). They have not been through a whole run, so the figures above are
  run 07's and HEAD would build a different database.

## Sign-off

`make signoff` rebuilds every result from a clean checkout: the flow to GDS, `signoff run
signoff/auriga_ubd.toml --record`, and the project's own checks with their bad cases. Only SIGNOFF PASS is
signed off. In run 07 the flow took about 2 h 20 min at eight threads (55 minutes of it in detailed routing, 24 GB), the
sign-off command 32 minutes and the own checks about 20 minutes. `signoff run --release` has not been run, because the block is not signed off.

## RTL Freeze

The RTL was frozen at commit b16f80f with the outline of `flow/outline.mk`: die 293.706 x 174.960 um
(51,387 um2), core 289.386 x 170.640 um, inset 2.16 um on every side. One RTL change followed, with its reason
from a report: 760de5a removed registers that always hold another register's value, which run 05's
RTL-to-netlist match had found without a partner.

## Use

The project needs the installed `signoff` command (the sign-off tool), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with the slang front end, OpenROAD, Verilator and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): committed cases equal to the model's, lint, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through placement, `signoff run --early` on the placed database, and the floorplan and scan check with its bad input |
| `make cases` | Regenerates `tests/cases/` from the reference model in `model/` |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow/$(RUN)` |
| `make cts`, `make route`, `make finish` | Clock trees with the project's clock script, routing and the final database, GDS included |
| `make signoff` | Rebuilds every result from a clean checkout to GDS, runs `signoff run signoff/auriga_ubd.toml --record` and every own check below with its bad case (run 07) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and both modes' SDC of the final database into `build/handoff/$(RUN)`, each read back once |
| `make check-clock-tree`, `check-utilization`, `check-vt-share`, `check-engine-depth` | Own checks on a database (`CLOCK_DATABASE=`, `DATABASE=`), each with a bad case under `tests/cases/` run by the matching `-cases` target |
| `make check-netlist-reset`, `check-netlist-latency`, `check-scan-shift` | Own Icarus runs on a netlist (`NETLIST=`): four-state reset, frame latency, scan shift through every chain |

`build/` may be a link to a folder outside the checkout; it is never committed.

## Documents

The Auriga-UBD Specification gives the units, memories, clocks, resets, budgets, floorplan and clocking. The
Auriga-UBD Interface gives the ports, registers, report word, bin stream, lane allocation and ordering rules. The
Auriga-UBD Design Review gives the plan's review findings with their fixes and covering runs. All three are in
`doc/`, and the run records are in `runs/`.
