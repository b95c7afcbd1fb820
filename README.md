# Auriga-UBD

Auriga-UBD is the upstream burst rate and format detector of a DOCSIS 4.0 headend monitor SoC. It takes a
250 MHz-wide complex slice of the return band, streams the power of every bin of a windowed 16-point FFT
channelizer, watches eight programmed channels for burst starts, captures each burst through a time-shared DDC from
a 2 us delay line into one of two lane buffers, finds the symbol rate and timing phase from a 1,024-point FFT of the
squared envelope, classifies the constellation from normalized C42, and reports each burst over a 64-bit
valid/ready link. It is implemented flat in ASAP7 with OpenROAD-flow-scripts at a 1.0 GHz core clock, two divided
clocks, an asynchronous 200 MHz AHB-Lite clock and sixteen scan chains.

![Routed layout, release 1.3 (run 22)](runs/22_layout_routed.png)

The picture is the routed block of release 1.3 (run 22): the delay line at the south edge left of centre, the two
burst buffers against the north edge, the four FFT stores in a 2 x 2 block at the south-east, the logic around
them, and the vertical M7 supply straps. The clock trees of the same run are drawn over the macros in
[runs/22_clock_tree_routed.png](runs/22_clock_tree_routed.png).

**Release 1.3.** Release 1.3 is the design built by run 22, `make signoff RUN=r22 NUM_CORES=12` in a clean clone
of commit 0b22cf5, in one go: SIGNOFF PASS as run (28 passed), and `--release` on the same build passed too.
`make handoff RUN=r22` wrote and read back every view, and the integration notes carry run 22's figures. It is
the first release with BUFx8 leaf buffers, which take the clock tree from 20.0 to 12.9 mW and the block from 85.1
to 77.9 mW at TT, and with the ECO stage in one-corner sessions. Open: the project's own `clock_tree` check, whose
window after routing is 103.4 ps at SS for one SRAM clock pin (below). The run record is
[runs/22_release_1_3.rst](runs/22_release_1_3.rst).

## Targets and results

The table gives every target with its measured figure and the run that made it. Runs are recorded in
[runs/](runs/runs.rst); run 22's sign-off figures are in `runs/signoff.csv`, written by its `--record` run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame latency, west last sample to east last bin | constant, at most 28 clk_quarter | 27 in every frame of every bench run; 27 (108 clk_core cycles) on the final netlist at all four alignments | `signoff` bench and goals, `make check-netlist-latency`, run 22 |
| Engine throughput, sustained | at most 4,096 clk_core a burst | 3,716 (`burst_cycles`) | `signoff` bench workload, run 22 |
| Engine SRAM read to write-back | at most 9 clk_core | 8 (7 registers and the SRAM read) on every store | `make check-engine-depth`, run 22 |
| Line and branch coverage | 90% | 95.6% and 91.7% | `signoff` coverage, run 22 |
| Mutants, all and control | 85% and 70% | 90.0% (27 of 30) and 75.0% (15 of 20) | `signoff` mutants, run 22 |
| Cells, synthesized | plan 158,000, at most 316,000 | 158,267 (LANES = 2) | `signoff` size, run 22 |
| Outline | die at most 51,387 um2, aspect 1.65 to 1.75 | 293.706 x 174.960 um (51,387 um2), aspect 1.679 | `signoff` goals, run 22 |
| Setup at SS, TT and FF with 5% OCV, routed and extracted | met | func +16.1 ps SS, +151.8 TT, +213.8 FF; shift +889.8 ps SS | `signoff` slack, run 22 |
| Hold at SS, TT and FF | met | func +52.1, +28.7, +7.1 ps; shift +13.7, +14.8, +4.3 ps | `signoff` slack, run 22 |
| Clock window, all synchronous sinks | 80 ps at SS and FF | 103.4 ps SS, 84.0 ps FF after routing (58.3 / 50.5 after the tree); release 1.2: 90.9 / 85.4 ps | `make check-clock-tree`, runs 22 and 19 |
| Skew per domain after routing, SS / FF | bounded by the window | clk_core 83.0 / 59.8, clk_half 37.8 / 28.7, clk_quarter 62.1 / 48.1, hclk 7.4 / 6.1 ps (hclk limit 80) | `make check-clock-tree`, run 22 |
| Insertion, clk_core and divided clocks | 350 and 420 ps | clk_core 470.8 ps SS (316.4 FF), clk_half 407.4, clk_quarter 429.5 ps SS; release 1.2: 446.3, 407.2, 432.6 ps SS | `make check-clock-tree`, runs 22 and 19 |
| clk_core port registers from their mean | 25 ps | 24.7 ps SS, 23.2 ps FF (own check, 98 registers); 25.3 ps SS against 50 in the sign-off command (120 registers) | `make check-clock-tree`, `signoff` clocks, run 22 |
| SLVT share | at most 35% of cells | 4.9% of cells, 4.4% of cell area | `make check-vt-share`, run 22 |
| Slew, capacitance, fanout | library limits | 0 pins over at any corner; worst slew 0.301 ns at SS against 0.32 | `signoff` electrical, run 22 |
| Clock-pin slew | 60 ps at TT | 25.4 ps worst of 22,551 clock pins | `signoff` clocks, run 22 |
| Static IR drop | 3% per rail | 0.62% (4.4 mV) on VDD, 0.51% on VSS, from the M7 supply pins | `signoff` ir, run 22 |
| Power, workload at TT | reported | 77.9 mW, of it 12.9 mW clock tree and 28.2 mW SRAM (estimate from the specification's macro figures); release 1.2: 85.1 mW, release 1.1: 79.9 mW | `signoff` power, runs 22, 19 and 13 |
| DRC, LVS, routing | clean | DRC 0 (on a sample of the die's windows), LVS pass, 0 router violations, 0 opens and shorts; the kit has no antenna rules | `signoff`, run 22 |
| RTL to netlist, netlist to netlist | proved | rtl: 23,462 of 23,478 register next states and every output, clock, reset and macro input proved, the other 16 by 64 random runs of 20,000 cycles; equiv passes | `signoff` rtl and equiv, run 22 |
| Gate-level simulation | every bench run | 24 of 24 on the synthesized and the final netlist | `signoff` gatesim, run 22 |
| Four-state reset, one core reset | no unknown control output | pass on the final netlist | `make check-netlist-reset`, run 22 |
| Scan shift | every chain | 16 of 16 chains shift on the final netlist, 22,549 flops (the two divider flops are off the chains) | `make check-scan-shift`, run 22 |
| Floorplan and scan targets, utilization | floorplan table, 54 +- 3% | pass on run 22's placement; 55.3% starting utilization | `make check-floorplan`, `make check-utilization`, run 22 |

## Open items

- `clock_tree` (own check, in `signoff/pending`). After routing in run 22 the window is 103.4 ps at SS and 84.0 ps
  at FF (limit 80), and the insertion at SS is 470.8 ps for clk_core (350) and 429.5 ps for clk_quarter (420);
  clk_half is met. clk_core's latest sink and the window's late end at SS are one pin: FFT store 0's SRAM copy, a
  BUFx8 like the leaf buffers, drives it over a long route (130.5 ps of slew at SS before the ECO stage buffered
  it). The divided clocks start about 100 ps behind clk_core, and clk_core is delayed by six balance stages to meet
  them, so its insertion stays about 100 ps over its limit in every structure tried.
- The ECO stage's routing is not incremental: the stage routes every net again from its guides (30 min and 24 GB
  at twelve threads in run 22), since the detailed router visits every window of the die and held 27 GB at 20% of
  its first iteration when given routed nets to keep. This is the router's limit at this size.
- Release 1.4 is not made yet. Its candidate, run 24 (`make signoff` of commit 4bd680b, the ECO stage's BUFx16f
  clock-pin driver and domain balance), met the clock goals on its final database: window 66.0 ps at SS and 61.1
  ps at FF, clk_quarter 412.5 ps, clk_core 416.3 ps. Sign-off failed on one pin, 332.7 ps of slew at SS (limit
  320): a slew buffer that the ECO stage's third edit put at two scan_mode loads in mid-die took over the long
  wire's slew at its own input. Commits d1c5d41 (unchanged cells locked around the edit's legalization) and
  868d6e9 (a slew buffer halfway between driver and loads) answer it. On run 24's databases, trial run 25's
  sign-off slack, electrical and clocks passed, and trial run 26's ECO stage ended after two edits with no slew
  miss listed (window 62.6 / 57.1 ps, clk_quarter 418.3 ps), though its clk_core port registers read 25.5 ps from
  their mean at SS, over the own limit of 25. The record is [runs/24_release_candidate_1_4.rst](runs/24_release_candidate_1_4.rst), and trial run
  23's is [runs/23_clock_window_trial.rst](runs/23_clock_window_trial.rst). One clean `make signoff` of main
  makes release 1.4.

## Earlier releases

- Release 1.2: run 19, commit d4f8a16, [runs/19_release_1_2.rst](runs/19_release_1_2.rst).
- Release 1.1: run 13, commit 7463aa5, [runs/13_third_full_pass.rst](runs/13_third_full_pass.rst).

Both stay buildable from their commits. Run 18, the first attempt at release 1.2, was taken on from its routed
database and is not a release ([runs/18_release_attempt.rst](runs/18_release_attempt.rst)).

## Sign-off

`make signoff` rebuilds every result from a clean checkout: the flow to GDS with the shift-mode hold stage, `signoff
run signoff/auriga_ubd.toml --record`, and the project's own checks with their bad cases. The sign-off command is
the installed `signoff` tool, and only its SIGNOFF PASS is signed off. The project's own checks cover what it does
not measure, and their rows in `signoff/pending` are not its bars. After detailed routing `make eco` extracts the
routed block, lists slew, clock-pin and hold misses in one-corner sessions, mends them, routes again, and repeats
while a miss is listed; its log lists every cell it adds. In run 22 the flow took 2 h 05 min at twelve threads
(31 min of it in detailed routing and 36 in the ECO stage), the sign-off command 27 min and the own checks 24 min,
with a trial run beside it.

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
| `make ci` | The test command (`.ci/run` calls it): committed cases equal to the model's, lint, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through placement, `signoff run --early` on the placed database, the floorplan and scan check with its bad input, and the bad inputs of the clock power breakdown and the ECO balance plan |
| `make cases` | Regenerates `tests/cases/` from the reference model in `model/` |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow/$(RUN)` |
| `make cts`, `make route`, `make finish` | Clock trees with the project's clock script and the shift-mode hold stage (`make shift-hold`), routing and the final database, GDS included |
| `make signoff` | Rebuilds every result from a clean checkout to GDS, runs `signoff run signoff/auriga_ubd.toml --record` and every own check below with its bad case (run 22) |
| `make eco`, `make eco-finish` | The post-route ECO stage on `5_2_route.odb` in one-corner list sessions and an edit session, writing `5_2_eco.odb`; fill and the final steps from it (both part of `make signoff`) |
| `make report-data-nets`, `report-hold-crossings`, `report-hold-cells`, `report-clock-nets`, `report-clock-power` | Global-route estimates against sign-off extraction, hold buffers by launch and capture clock, hold buffers by stage, clock-net delays, clock power at TT by domain and part |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and both modes' SDC of the final database into `build/handoff/$(RUN)`, each read back once |
| `make check-clock-tree`, `check-utilization`, `check-vt-share`, `check-engine-depth` | Own checks on a database (`CLOCK_DATABASE=`, `DATABASE=`), each with a bad case under `tests/cases/` run by the matching `-cases` target |
| `make check-netlist-reset`, `check-netlist-latency`, `check-scan-shift` | Own Icarus runs on a netlist (`NETLIST=`): four-state reset, frame latency, scan shift through every chain |

`build/` may be a link to a folder outside the checkout; it is never committed.

## Documents

The Auriga-UBD Specification gives the units, memories, clocks, resets, budgets, floorplan and clocking. The
Auriga-UBD Interface gives the ports, registers, report word, bin stream, lane allocation and ordering rules. The
Auriga-UBD Design Review gives the plan's review findings with their fixes and covering runs. All three are in
`doc/`, and the run records are in `runs/`.
