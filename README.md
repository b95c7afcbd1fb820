# Auriga-UBD

Auriga-UBD is the upstream burst rate and format detector of a DOCSIS 4.0 headend monitor SoC. It takes a
250 MHz-wide complex slice of the return band, streams the power of every bin of a windowed 16-point FFT
channelizer, watches eight programmed channels for burst starts, captures each burst through a time-shared DDC from
a 2 us delay line into one of two lane buffers, finds the symbol rate and timing phase from a 1,024-point FFT of the
squared envelope, classifies the constellation from normalized C42, and reports each burst over a 64-bit
valid/ready link. It is implemented flat in ASAP7 with OpenROAD-flow-scripts at a 1.0 GHz core clock, two divided
clocks, an asynchronous 200 MHz AHB-Lite clock and sixteen scan chains.

![Routed layout, run 13](runs/layout_routed.png)

The picture is the routed block of run 13: the delay line at the south edge left of centre, the two burst
buffers against the north edge, the four FFT stores in a 2 x 2 block at the south-east, and the logic around
them. The clock trees of the same run are drawn over the macros in [runs/clock_tree_routed.png](runs/clock_tree_routed.png).

**Release 1.1.** Release 1.1 is the design built by run 13, `make signoff RUN=r13 NUM_CORES=8` in a clean checkout
of commit 7463aa5, in one go. Inside that run the sign-off command passed every check and failed only on three
pending rows under which nothing failed any more (slack, electrical, clocks); those rows were removed and the
sign-off command was run once more on the same build: SIGNOFF PASS (28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record). It is still the current release.

**Run 18, not released.** Run 18 was started as release 1.2's run (`make signoff RUN=r18 NUM_CORES=12` in a clean
checkout of commit 5a7cf9d) and stopped in its ECO stage, because a trial on run 17 had just shown that the
stage wrote its database after extraction, which drops the router's patches. The same build was taken on from its
routed database with the fixed stage (commit 17f2384) and the sign-off command ran on it with its own `--out`:
SIGNOFF FAIL on one check only, `record`, since power at TT (85.1 mW) differs from the 79.9 mW recorded with release 1.1 and only a `--record` run writes the new figure; slack, electrical, clocks, drc, routing, lvs and the other 22 checks passed. The run record is [runs/18_release_attempt.rst](runs/18_release_attempt.rst). Run 18 found the cause
of run 17's doubled detailed routing (the tree builder's rules doubled the Pad layer's 2 um spacing, which the
router takes as every window's halo): its detailed routing took 36 min and 23.8 GB at twelve threads, with no
swap, against 90 min and 46 GB. The picture above and the table below are run 13's unless a row names a later run.
Run 18's routed layout and clock trees are in [runs/18_layout_routed.png](runs/18_layout_routed.png) and
[runs/18_clock_tree_routed.png](runs/18_clock_tree_routed.png).

## Targets and results

The table gives every target with its measured figure and the run that made it. Runs are recorded in
[runs/](runs/runs.rst); run 13's sign-off figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame latency, west last sample to east last bin | constant, at most 28 clk_quarter | 27 in every frame of every bench run; 27 (108 clk_core cycles) on the final netlist at all four alignments | `signoff` bench and goals, `make check-netlist-latency`, run 13 |
| Engine throughput, sustained | at most 4,096 clk_core a burst | 3,716 (`burst_cycles`) | `signoff` bench workload, run 13 |
| Engine SRAM read to write-back | at most 9 clk_core | 8 (7 registers and the SRAM read) on every store | `make check-engine-depth`, run 13 |
| Line and branch coverage | 90% | 95.6% and 91.7% | `signoff` coverage, run 13 |
| Mutants, all and control | 85% and 70% | 90.0% (27 of 30) and 75.0% (15 of 20) | `signoff` mutants, run 13 |
| Cells, synthesized | plan 158,000, at most 316,000 | 158,267 (LANES = 2) | `signoff` size, run 13 |
| Outline | die at most 51,387 um2, aspect 1.65 to 1.75 | 293.706 x 174.960 um (51,387 um2), aspect 1.679 | `signoff` goals, run 13 |
| Setup at SS, TT and FF with 5% OCV, routed and extracted | met | func +25.8 ps SS (u_fft_engine state to the twiddle ROM register), +161.5 TT, +223.3 FF; shift +890 ps SS | `signoff` slack, run 13 |
| Hold at SS, TT and FF | met | func +53.9, +28.5, +1.1 ps; shift +11.1, +11.8, +1.1 ps | `signoff` slack, run 13 |
| Clock window, all synchronous sinks | 80 ps at SS and FF | run 13: 137.1 ps SS, 125.2 ps FF after routing; run 17: 87.0 / 75.7 ps after routing (78.4 / 67.4 after the tree); run 18: 90.9 / 85.4 ps after routing (71.2 / 62.5 after the tree) | `make check-clock-tree`, runs 13, 17 and 18 |
| Insertion, clk_core and divided clocks | 350 and 420 ps | run 13: clk_core 464.9 ps SS (307.0 FF), clk_half 479.9, clk_quarter 557.9 ps SS; run 17: clk_core 432.3 ps SS (299.1 FF), clk_half 396.3, clk_quarter 421.8 ps SS; run 18: clk_core 446.3 ps SS (312.9 FF), clk_half 407.2, clk_quarter 432.6 ps SS | `make check-clock-tree`, runs 13, 17 and 18 |
| clk_core port registers from their mean | 25 ps | 11.2 ps SS, 10.2 ps FF (own check); 9.5 ps SS in the sign-off command | `make check-clock-tree`, `signoff` clocks, run 13 |
| SLVT share | at most 35% of cells | 4.4% of cells, 4.5% of cell area | `make check-vt-share`, run 13 |
| Slew, capacitance, fanout | library limits | 0 pins over at any corner; worst slew 0.303 ns at SS against 0.32 | `signoff` electrical, run 13 |
| Clock-pin slew | 60 ps at TT | 52.5 ps worst of 22,551 clock pins | `signoff` clocks, run 13 |
| Static IR drop | 3% per rail | 0.65% (4.5 mV) | `signoff` ir, run 13 |
| Power, workload at TT | reported | 79.9 mW, of it 28.2 mW SRAM (estimate from the specification's macro figures) | `signoff` power, run 13 |
| DRC, LVS, routing | clean | DRC 0 (on a sample of the die's windows), LVS pass, 0 router violations, 0 opens and shorts; the kit has no antenna rules | `signoff`, run 13 |
| RTL to netlist, netlist to netlist | proved | rtl: 23,462 of 23,478 register next states and every output, clock, reset and macro input proved, the other 16 by 64 random runs of 20,000 cycles; equiv passes | `signoff` rtl and equiv, run 13 |
| Gate-level simulation | every bench run | 24 of 24 on the synthesized and the final netlist | `signoff` gatesim, run 13 |
| Four-state reset, one core reset | no unknown control output | pass on the final netlist | `make check-netlist-reset`, run 13 |
| Scan shift | every chain | 16 of 16 chains shift on the final netlist, 22,549 flops (the two divider flops are off the chains) | `make check-scan-shift`, run 13 |
| Floorplan and scan targets, utilization | floorplan table, 54 +- 3% | pass on run 13's placement; 55.3% starting utilization | `make check-floorplan`, `make check-utilization`, run 13 |

## Status

- Closed in release 1.1 (run 13): RTL, reference model and bench (exact timing phase), coverage and mutants,
  equivalence and the RTL-to-netlist match, constraints for both modes, floorplan, power grid and IR drop, routing
  without DRC or router violations, LVS, setup and hold in both modes at every corner, slew and clock-pin slew,
  hand-off views (`make handoff`, last run on run 07's database) and integration notes (figures still run 07's).
- Built in runs 17 and 18 and not released: the fourth clock structure (clock nets routed on M5 to M7 under a
  double-spacing rule whose layers above M7 take M7's values, far tree buffers buffered at their loads, leaf
  clusters of 20 within 15 um, a leaf buffer for each register left on a branch net, SLVT balance stages), hold
  repair with the library's hold buffers (5,954 against 12,632), supply pins on M7 straps that the abstract
  leaves open (IR drop 0.70%), data nets split at 32 loads, slew and hold margins set from the global-route
  estimates against extraction (`make report-data-nets`), and the post-route ECO stage inside `make signoff`.
- Open: release 1.2. The next `make signoff` of the current commit, with `--record`, is expected to pass, since
  run 18 failed only the record comparison; it was not run in one go here (run 18 record).
- Open: the ECO stage's routing is not incremental. The router visits every window whatever it is given; keeping
  the untouched nets as FIXED took more memory than routing from no wires, so the stage routes every net again
  from its guides (27 min and 28.3 GB at twelve threads in run 18).
- Open, in `signoff/pending`: the project's own row `clock_tree`. After routing in run 18 the window is 90.9 ps
  at SS and 85.4 ps at FF (limit 80) and the insertion at SS clk_core 446.3 ps (350) and clk_quarter 432.6 ps
  (420); clk_half is met. Four clock structures have missed these (runs 05, 07, 13, and 17 and 18). The divided
  clocks start about 100 ps behind clk_core, and clk_core is delayed to meet them.
- Power at TT is 85.1 mW in run 18 against 79.9 mW in run 13, 4.9 mW more in the clock tree from the smaller
  leaf clusters.
- `make handoff` last passed on run 17; the integration notes outside sections 3 and 7 still carry run 07's
  figures.

## Sign-off

`make signoff` rebuilds every result from a clean checkout: the flow to GDS with the shift-mode hold stage, `signoff run
signoff/auriga_ubd.toml --record`, and the project's own checks with their bad cases. After detailed routing `make eco` extracts the routed block, buffers slew and clock-pin misses and delays hold misses, and routes again; its log lists every cell it adds. Only SIGNOFF PASS is
signed off. In run 13 the flow took about 1 h 50 min at eight threads (45 minutes of it in detailed routing), the
sign-off command 25 minutes and the own checks about 19 minutes.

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
| `make cts`, `make route`, `make finish` | Clock trees with the project's clock script and the shift-mode hold stage (`make shift-hold`), routing and the final database, GDS included |
| `make signoff` | Rebuilds every result from a clean checkout to GDS, runs `signoff run signoff/auriga_ubd.toml --record` and every own check below with its bad case (run 13) |
| `make eco` | The post-route ECO stage on `5_2_route.odb` (part of `make signoff`) |
| `make report-data-nets`, `report-hold-crossings`, `report-hold-cells`, `report-clock-nets` | Global-route estimates against sign-off extraction, hold buffers by launch and capture clock, hold buffers by stage, clock-net delays |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and both modes' SDC of the final database into `build/handoff/$(RUN)`, each read back once |
| `make check-clock-tree`, `check-utilization`, `check-vt-share`, `check-engine-depth` | Own checks on a database (`CLOCK_DATABASE=`, `DATABASE=`), each with a bad case under `tests/cases/` run by the matching `-cases` target |
| `make check-netlist-reset`, `check-netlist-latency`, `check-scan-shift` | Own Icarus runs on a netlist (`NETLIST=`): four-state reset, frame latency, scan shift through every chain |

`build/` may be a link to a folder outside the checkout; it is never committed.

## Documents

The Auriga-UBD Specification gives the units, memories, clocks, resets, budgets, floorplan and clocking. The
Auriga-UBD Interface gives the ports, registers, report word, bin stream, lane allocation and ordering rules. The
Auriga-UBD Design Review gives the plan's review findings with their fixes and covering runs. All three are in
`doc/`, and the run records are in `runs/`.
