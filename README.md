# Auriga-UBD

Auriga-UBD is the upstream burst rate and format detector of a DOCSIS 4.0 headend monitor SoC. It takes a
250 MHz-wide complex slice of the return band, streams the power of every bin of a windowed 16-point FFT
channelizer, watches eight programmed channels for burst starts, captures each burst through a time-shared DDC from
a 2 us delay line into one of two lane buffers, finds the symbol rate and timing phase from a 1,024-point FFT of the
squared envelope, classifies the constellation from normalized C42, and reports each burst over a 64-bit
valid/ready link. It is implemented flat in ASAP7 with OpenROAD-flow-scripts at a 1.0 GHz core clock, two divided
clocks, an asynchronous 200 MHz AHB-Lite clock and sixteen scan chains.

![Routed layout, release 1.4 (run 27)](runs/27_layout_routed.png)

The picture is the routed block of release 1.4 (run 27): the delay line at the south edge left of centre, the two
burst buffers against the north edge, the four FFT stores in a 2 x 2 block at the south-east, the logic around
them, and the vertical M7 supply straps. The clock trees of the same run are drawn over the macros in
[runs/27_clock_tree_routed.png](runs/27_clock_tree_routed.png).

**Release 1.4.** Release 1.4 is the design built by run 27, `make signoff RUN=r27 NUM_CORES=12` in a clean clone
of commit 5a8fa9f, in one go: SIGNOFF PASS as run (28 passed), and `--release` on the same build passed too.
`make handoff RUN=r27` wrote and read back every view, and the integration notes carry run 27's figures. It is the
first release whose post-route ECO stage balances the clock domains on extracted wires, which brings the clock
window to 62.3 ps at SS and 57.0 ps at FF and clk_quarter's insertion to 418.1 ps. Open: the project's own
`clock_tree` check, on clk_core's insertion (below). The run record is
[runs/27_release_1_4.rst](runs/27_release_1_4.rst).

## Targets and results

The table gives every target with its measured figure and the run that made it. Runs are recorded in
[runs/](runs/runs.rst); run 27's sign-off figures are in `runs/signoff.csv`, written by its `--record` run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame latency, west last sample to east last bin | constant, at most 28 clk_quarter | 27 in every frame of every bench run; 27 (108 clk_core cycles) on the final netlist at all four alignments | `signoff` bench and goals, `make check-netlist-latency`, run 27 |
| Engine throughput, sustained | at most 4,096 clk_core a burst | 3,716 (`burst_cycles`) | `signoff` bench workload, run 27 |
| Engine SRAM read to write-back | at most 9 clk_core | 8 (7 registers and the SRAM read) on every store | `make check-engine-depth`, run 27 |
| Line and branch coverage | 90% | 95.6% and 91.7% | `signoff` coverage, run 27 |
| Mutants, all and control | 85% and 70% | 90.0% (27 of 30) and 75.0% (15 of 20) | `signoff` mutants, run 27 |
| Cells, synthesized | plan 158,000, at most 316,000 | 158,267 (LANES = 2) | `signoff` size, run 27 |
| Outline | die at most 51,387 um2, aspect 1.65 to 1.75 | 293.706 x 174.960 um (51,387 um2), aspect 1.679 | `signoff` goals, run 27 |
| Setup at SS, TT and FF with 5% OCV, routed and extracted | met | func +16.5 ps SS, +153.7 TT, +215.2 FF; shift +889.8 ps SS | `signoff` slack, run 27 |
| Hold at SS, TT and FF | met | func +53.2, +28.0, +9.7 ps; shift +15.3, +15.6, +6.2 ps | `signoff` slack, run 27 |
| Clock window, all synchronous sinks | 80 ps at SS and FF | 62.3 ps SS, 57.0 ps FF on the final database (58.3 / 50.5 after the tree, 115.3 / 109.7 after detailed routing); release 1.3: 103.4 / 84.0 ps | `make check-clock-tree`, runs 27 and 22 |
| Skew per domain on the final database, SS / FF | bounded by the window | clk_core 59.2 / 48.3, clk_half 37.8 / 28.9, clk_quarter 62.1 / 48.3, hclk 7.1 / 6.1 ps (hclk limit 80) | `make check-clock-tree`, run 27 |
| Insertion, clk_core and divided clocks | 350 and 420 ps | clk_core 415.0 ps SS (285.3 FF), clk_half 406.9, clk_quarter 418.1 ps SS; release 1.3: 470.8, 407.4, 429.5 ps SS | `make check-clock-tree`, runs 27 and 22 |
| clk_core port registers from their mean | 25 ps | 24.3 ps SS, 22.3 ps FF (own check, 120 registers, corrected search run on the final database); 24.3 ps SS against 50 in the sign-off command | `make check-clock-tree`, `signoff` clocks, run 27 |
| SLVT share | at most 35% of cells | 4.9% of cells, 4.4% of cell area | `make check-vt-share`, run 27 |
| Slew, capacitance, fanout | library limits | 0 pins over at any corner; worst slew 0.301 ns at SS against 0.32 | `signoff` electrical, run 27 |
| Clock-pin slew | 60 ps at TT | 26.8 ps worst of 22,551 clock pins | `signoff` clocks, run 27 |
| Static IR drop | 3% per rail | 0.62% (4.4 mV) on VDD, 0.51% on VSS, from the M7 supply pins | `signoff` ir, run 27 |
| Power, workload at TT | reported | 77.9 mW, of it 12.9 mW clock tree and 28.2 mW SRAM (estimate from the specification's macro figures); release 1.2: 85.1 mW, release 1.1: 79.9 mW | `signoff` power, runs 27, 19 and 13 |
| DRC, LVS, routing | clean | DRC 0 (on a sample of the die's windows), LVS pass, 0 router violations, 0 opens and shorts; the kit has no antenna rules | `signoff`, run 27 |
| RTL to netlist, netlist to netlist | proved | rtl: 23,462 of 23,478 register next states and every output, clock, reset and macro input proved, the other 16 by 64 random runs of 20,000 cycles; equiv passes | `signoff` rtl and equiv, run 27 |
| Gate-level simulation | every bench run | 24 of 24 on the synthesized and the final netlist | `signoff` gatesim, run 27 |
| Four-state reset, one core reset | no unknown control output | pass on the final netlist | `make check-netlist-reset`, run 27 |
| Scan shift | every chain | 16 of 16 chains shift on the final netlist, 22,549 flops (the two divider flops are off the chains) | `make check-scan-shift`, run 27 |
| Floorplan and scan targets, utilization | floorplan table, 54 +- 3% | pass on run 27's placement; 55.3% starting utilization | `make check-floorplan`, `make check-utilization`, run 27 |

## Open items

- `clock_tree` (own check, in `signoff/pending`). On the final database of run 27 clk_core's insertion is 415.0 ps
  at SS against 350. The divided clocks leave their dividers about 100 ps behind clk_core, and clk_core's balance
  stages delay it to meet them, so its insertion stays about 65 ps over its limit. The check also fails after the
  tree at SS, on all three insertions (447.7, 446.7 and 441.0 ps), which the ECO stage's balance then brings down.
- The ECO stage's routing is not incremental: each edit routes every net again from its guides (30 min and 25 GB
  at twelve threads in run 27), since the detailed router visits every window of the die and held 27 GB at 20% of
  its first iteration when given routed nets to keep. This is the router's limit at this size.
- Release 2.0 (saturating event counters, ID 0x55424402, as a functional ECO on release 1.4's layout) is not made.
  Run 30's ECO failed `routing` and `drc` on corner spacing between its new wires and wires held from the release
  ([runs/30_release_2_0_attempt.rst](runs/30_release_2_0_attempt.rst)), so the ECO now routes every net again after
  the edit, from the release's guides for the nets it leaves alone and new ones for the nets it changes (commit
  7f9c0e2). On a copy of release 1.4's database (trial run 34) the ECO's sign-off gave SIGNOFF PASS with
  `--record` and again with `--release`: 94 cells added, none moved or removed, `frozen`, `routing` (0
  violations), `drc`, `equiv`, `gatesim` and `slack` (setup +12.7 ps at SS, hold +5.7 ps) among its checks.
  New guides for every net (trial run 33a) would have needed 14 repair cells and put clk_quarter at 442 ps, so
  run 33, started with them, was stopped in its flow. On trial run 34 the clk_core port registers are 25.1 ps from
  their mean at SS against 25, since the clock nets' wires were routed again. Release 2.0 needs one clean `make
  signoff` (about 4 h 45 min), which must start a session. Record:
  [runs/33_eco_route_from_guides.rst](runs/33_eco_route_from_guides.rst). Its patches, benches, sign-off
  configuration and ECO scripts are in `eco/` and `flow/eco_functional*.tcl`, and the interface document gives its
  register behaviour beside release 1.x's.

## Earlier releases

- Release 1.3: run 22, commit 0b22cf5, [runs/22_release_1_3.rst](runs/22_release_1_3.rst).
- Release 1.2: run 19, commit d4f8a16, [runs/19_release_1_2.rst](runs/19_release_1_2.rst).
- Release 1.1: run 13, commit 7463aa5, [runs/13_third_full_pass.rst](runs/13_third_full_pass.rst).

Each stays buildable from its commit.

## Sign-off

`make signoff` rebuilds every result from a clean checkout: the flow to GDS with the shift-mode hold stage, `signoff
run signoff/auriga_ubd.toml --record`, and the project's own checks with their bad cases. The sign-off command is
the installed `signoff` tool, and only its SIGNOFF PASS is signed off. The project's own checks cover what it does
not measure, and their rows in `signoff/pending` are not its bars. After detailed routing `make eco` extracts the
routed block, lists slew, clock-pin and hold misses in one-corner sessions, mends them, routes again, and repeats
while a miss is listed; its log lists every cell it adds. In run 27 the flow took 2 h 39 min at twelve threads
(31 min of it in detailed routing and 70 in the ECO stage's three rounds and two edits), the sign-off command 26
min and the own checks 25 min.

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
| `make ci` | The test command (`.ci/run` calls it): committed cases equal to the model's, lint, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through placement, `signoff run --early` on the placed database, the floorplan and scan check with its bad input, the bad inputs of the clock power breakdown and the ECO balance plan, release 2.0's counter-unit bench (`make eco-counter-bench`) and patched design and bench (`make eco-bench-signoff`), and the answers to the surviving mutants (`make survivor-benches`). The flow, the sign-off command's source checks and the small checks run side by side, each with its log and wall time in `build/ci` (24.7 min in a local `.ci/run` of 746b351 beside a sign-off run, against 31 min one after another; the flow lane is the critical path) |
| `make cases` | Regenerates `tests/cases/` from the reference model in `model/` |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow/$(RUN)` |
| `make cts`, `make route`, `make finish` | Clock trees with the project's clock script and the shift-mode hold stage (`make shift-hold`), routing and the final database, GDS included |
| `make signoff` | Rebuilds every result from a clean checkout to GDS, runs `signoff run signoff/auriga_ubd.toml --record` and every own check below with its bad case (run 27), then the release 2.0 ECO on that database with its own sign-off and own checks, one after another for memory, with a memory log in `build/logs/<run>` (run 30: release passed, ECO failed on corner spacing; since then the ECO is routed from guides, trial run 34) |
| `make eco`, `make eco-finish` | The post-route ECO stage on `5_2_route.odb` in one-corner list sessions and an edit session, writing `5_2_eco.odb`; fill and the final steps from it (both part of `make signoff`) |
| `make report-data-nets`, `report-hold-crossings`, `report-hold-cells`, `report-clock-nets`, `report-clock-power` | Global-route estimates against sign-off extraction, hold buffers by launch and capture clock, hold buffers by stage, clock-net delays, clock power at TT by domain and part |
| `make eco-sources`, `eco-synth`, `eco-bench` | Release 2.0: the patched copy of RTL, bench and model under `build/eco/src` (from `eco/*.patch`), its synthesis, and the counter-unit and top-level benches on the patched and the frozen RTL |
| `make eco-layout`, `eco-signoff`, `eco-own-checks`, `eco-functional`, `eco-handoff` | Release 2.0: the functional ECO on the release's final database (`flow/eco_functional*.tcl`), `signoff run signoff/auriga_ubd_eco.toml`, the own checks on the ECO's database, all of them in order, and the ECO's hand-off views (written and read back as in `make handoff`, into `build/handoff/<run>_eco`) |
| `make survivor-benches`, `survivor-proof-91` | The eight mutants that survived the sign-off command's draw (the same eight for releases 1.4 and 2.0): unit benches that catch survivors 7, 95 and 111 on the mutated RTL and pass on the frozen RTL (111 by each symbol's interpolator inputs, checked against the capture's samples), induction proofs that survivors 1 and 96 (and 91, in its own ten-minute target) reach no port that a user reads, each with a control change that must be refuted, and survivors 17 and 105 argued unreachable without a proof. Table and reasons in [tests/survivors/README.rst](tests/survivors/README.rst) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and both modes' SDC of the final database into `build/handoff/$(RUN)`, each read back once |
| `make check-clock-tree`, `check-utilization`, `check-vt-share`, `check-engine-depth` | Own checks on a database (`CLOCK_DATABASE=`, `DATABASE=`), each with a bad case under `tests/cases/` run by the matching `-cases` target |
| `make check-netlist-reset`, `check-netlist-latency`, `check-scan-shift` | Own Icarus runs on a netlist (`NETLIST=`): four-state reset, frame latency, scan shift through every chain |

`build/` may be a link to a folder outside the checkout; it is never committed.

## Documents

The Auriga-UBD Specification gives the units, memories, clocks, resets, budgets, floorplan and clocking. The
Auriga-UBD Interface gives the ports, registers, report word, bin stream, lane allocation and ordering rules. The
Auriga-UBD Design Review gives the plan's review findings with their fixes and covering runs. All three are in
`doc/`, and the run records are in `runs/`.
