# Auriga-UBD

Auriga-UBD is the upstream burst rate and format detector of a DOCSIS 4.0 headend monitor SoC. It takes a
250 MHz-wide complex slice of the return band, streams the power of every bin of a windowed 16-point FFT
channelizer, watches eight programmed channels for burst starts, captures each burst through a time-shared DDC from
a 2 us delay line into one of two lane buffers, finds the symbol rate and timing phase from a 1,024-point FFT of the
squared envelope, classifies the constellation from normalized C42, and reports each burst over a 64-bit
valid/ready link. It is implemented flat in ASAP7 with OpenROAD-flow-scripts at a 1.0 GHz core clock, two divided
clocks, an asynchronous 200 MHz AHB-Lite clock and sixteen scan chains.

![Routed layout, release 1.2 (run 19)](runs/19_layout_routed.png)

The picture is the routed block of release 1.2 (run 19): the delay line at the south edge left of centre, the two
burst buffers against the north edge, the four FFT stores in a 2 x 2 block at the south-east, the logic around
them, and the vertical M7 supply straps. The clock trees of the same run are drawn over the macros in
[runs/19_clock_tree_routed.png](runs/19_clock_tree_routed.png).

**Release 1.2.** Release 1.2 is the design built by run 19, `make signoff RUN=r19 NUM_CORES=12` in a clean clone
of commit d4f8a16, in one go: SIGNOFF PASS as run (28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record, whose 17 figures that run wrote to `runs/signoff.csv`), and `--release` on the same build passed
too. `make handoff RUN=r19` wrote and read back every view (HANDOFF PASSED), and the integration notes carry run
19's figures. Closed in it: setup and hold in both
modes at every corner (worst setup +16.4 ps, worst hold +4.7 ps), slew, capacitance, fanout and clock-pin slew,
DRC, LVS and routing, IR drop (0.70%), the fourth clock structure with its detailed routing in 38 min and 23.8 GB,
and the post-route ECO stage inside `make signoff` (23 hold cells). Open: the project's own `clock_tree` check
(window 90.9 ps at SS and 85.4 ps at FF against 80, insertion clk_core 446.3 ps against 350 and clk_quarter
432.6 ps against 420 at SS), and the ECO stage's routing, which routes every net again from its guides (below).
Power at TT is 85.1 mW against release 1.1's 79.9 mW; the 5.0 mW more are in the clock tree's leaf buffers (1,172
BUFx16f against 771). The run record is [runs/19_release_1_2.rst](runs/19_release_1_2.rst).

**Release 1.1.** Release 1.1 is the design built by run 13, `make signoff RUN=r13 NUM_CORES=8` in a clean checkout
of commit 7463aa5, in one go. Inside that run the sign-off command passed every check and failed only on three
pending rows under which nothing failed any more (slack, electrical, clocks); those rows were removed and the
sign-off command was run once more on the same build: SIGNOFF PASS (28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record). It stays buildable from its commit.

Run 18, the first attempt at release 1.2, was stopped in its ECO stage and taken on from its routed database, so it
is not a release ([runs/18_release_attempt.rst](runs/18_release_attempt.rst)); run 19 reproduced its databases byte
for byte. The work after release 1.2 (BUFx8 leaf buffers, the ECO stage in one-corner sessions) is in
[runs/20_clock_power_and_eco_trials.rst](runs/20_clock_power_and_eco_trials.rst) and is not yet in a release.

## Targets and results

The table gives every target with its measured figure and the run that made it. Runs are recorded in
[runs/](runs/runs.rst); run 19's sign-off figures are in `runs/signoff.csv`, written by its `--record` run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame latency, west last sample to east last bin | constant, at most 28 clk_quarter | 27 in every frame of every bench run; 27 (108 clk_core cycles) on the final netlist at all four alignments | `signoff` bench and goals, `make check-netlist-latency`, run 19 |
| Engine throughput, sustained | at most 4,096 clk_core a burst | 3,716 (`burst_cycles`) | `signoff` bench workload, run 19 |
| Engine SRAM read to write-back | at most 9 clk_core | 8 (7 registers and the SRAM read) on every store | `make check-engine-depth`, run 19 |
| Line and branch coverage | 90% | 95.6% and 91.7% | `signoff` coverage, run 19 |
| Mutants, all and control | 85% and 70% | 90.0% (27 of 30) and 75.0% (15 of 20) | `signoff` mutants, run 19 |
| Cells, synthesized | plan 158,000, at most 316,000 | 158,267 (LANES = 2) | `signoff` size, run 19 |
| Outline | die at most 51,387 um2, aspect 1.65 to 1.75 | 293.706 x 174.960 um (51,387 um2), aspect 1.679 | `signoff` goals, run 19 |
| Setup at SS, TT and FF with 5% OCV, routed and extracted | met | func +16.4 ps SS, +143.7 TT, +204.7 FF; shift +884 ps SS | `signoff` slack, run 19 |
| Hold at SS, TT and FF | met | func +51.4, +24.0, +7.5 ps; shift +11.0, +11.6, +4.7 ps | `signoff` slack, run 19 |
| Clock window, all synchronous sinks | 80 ps at SS and FF | 90.9 ps SS, 85.4 ps FF after routing (71.2 / 62.5 after the tree); release 1.1: 137.1 / 125.2 ps after routing | `make check-clock-tree`, runs 19 and 13 |
| Insertion, clk_core and divided clocks | 350 and 420 ps | clk_core 446.3 ps SS (312.9 FF), clk_half 407.2, clk_quarter 432.6 ps SS; release 1.1: clk_core 464.9, clk_half 479.9, clk_quarter 557.9 ps SS | `make check-clock-tree`, runs 19 and 13 |
| clk_core port registers from their mean | 25 ps | 21.9 ps SS, 21.4 ps FF (own check, 98 registers); 20.7 ps SS against 50 in the sign-off command (120 registers) | `make check-clock-tree`, `signoff` clocks, run 19 |
| SLVT share | at most 35% of cells | 4.9% of cells, 5.2% of cell area | `make check-vt-share`, run 19 |
| Slew, capacitance, fanout | library limits | 0 pins over at any corner; worst slew 0.281 ns at SS against 0.32 | `signoff` electrical, run 19 |
| Clock-pin slew | 60 ps at TT | 23.8 ps worst of 22,551 clock pins | `signoff` clocks, run 19 |
| Static IR drop | 3% per rail | 0.70% (4.9 mV) on VSS, 0.63% on VDD, from the M7 supply pins | `signoff` ir, run 19 |
| Power, workload at TT | reported | 85.1 mW, of it 20.0 mW clock tree and 28.2 mW SRAM (estimate from the specification's macro figures); release 1.1: 79.9 mW | `signoff` power, runs 19 and 13 |
| DRC, LVS, routing | clean | DRC 0 (on a sample of the die's windows), LVS pass, 0 router violations, 0 opens and shorts; the kit has no antenna rules | `signoff`, run 19 |
| RTL to netlist, netlist to netlist | proved | rtl: 23,462 of 23,478 register next states and every output, clock, reset and macro input proved, the other 16 by 64 random runs of 20,000 cycles; equiv passes | `signoff` rtl and equiv, run 19 |
| Gate-level simulation | every bench run | 24 of 24 on the synthesized and the final netlist | `signoff` gatesim, run 19 |
| Four-state reset, one core reset | no unknown control output | pass on the final netlist | `make check-netlist-reset`, run 19 |
| Scan shift | every chain | 16 of 16 chains shift on the final netlist, 22,549 flops (the two divider flops are off the chains) | `make check-scan-shift`, run 19 |
| Floorplan and scan targets, utilization | floorplan table, 54 +- 3% | pass on run 19's placement; 55.3% starting utilization | `make check-floorplan`, `make check-utilization`, run 19 |

## Status

- Closed in release 1.2 (run 19): RTL, reference model and bench (exact timing phase), coverage and mutants,
  equivalence and the RTL-to-netlist match, constraints for both modes, floorplan, power grid with its M7 supply
  pins and IR drop, routing without DRC or router violations, LVS, setup and hold in both modes at every corner,
  slew and clock-pin slew, the post-route ECO stage inside `make signoff`, hand-off views (`make handoff RUN=r19`,
  HANDOFF PASSED) and integration notes on run 19's figures.
- Release bars: `signoff run signoff/auriga_ubd.toml -D run=r19 --release` on run 19's build, with a folder of its
  own, gave SIGNOFF PASS (29 passed, record and goals among them; not applicable: frozen, antenna, rebuilt, levels,
  faults) in 55 min at eight jobs. The project's own `clock_tree` row is not one of the command's bars.
- Open, in `signoff/pending`: the project's own row `clock_tree`. After routing in run 19 the window is 90.9 ps
  at SS and 85.4 ps at FF (limit 80) and the insertion at SS clk_core 446.3 ps (350) and clk_quarter 432.6 ps
  (420); clk_half is met. Four clock structures have missed these (runs 05, 07, 13, and 17 to 19). The divided
  clocks start about 100 ps behind clk_core, and clk_core is delayed to meet them. Trial run 20 traces the 20 ps
  that the window gains from the tree to routing to a few long head nets, chiefly clk_half's root net, which routes
  10 ps faster than its estimate.
- Open: the ECO stage's routing is not incremental. The detailed router visits every window of the die whatever
  it is given. With the untouched nets' paths marked FIXED it kept them, but on run 17's routed database it held
  17.3 GB at 10% and 27.1 GB at 20% of its first iteration, against 8.0 and 13.8 GB when routing from no wires,
  and would have run out of the machine's 48 GB. So the stage destroys every wire and routes every net again from
  its guides (47 min and 27.9 GB for the whole functional pass at twelve threads in run 19). This is the router's
  limit on a database of this size, not a setting.
- Power at TT is 85.1 mW in release 1.2 against 79.9 mW in release 1.1. The 5.0 mW more are in the clock tree's
  leaf buffers: the clusters of 20 sinks within 15 um need 1,172 BUFx16f against 771, whose internal power rose
  from 6.3 to 10.6 mW (`make report-clock-power`, run 19 record).
- After release 1.2, not yet released: BUFx8 leaf buffers (commit fd8ddbb), which brought the clock tree from 20.3
  to 13.2 mW at TT and the window after the tree from 71.2 / 62.5 to 58.3 / 50.5 ps in trial run 20, not yet
  routed; and the ECO stage in one-corner sessions with `make eco-finish` (commit fd4ee6f), since a session with
  both corners gave the divided clocks the other corner's delays and read the port budgets before the wires. In
  trial run 21 on run 18's routed database the new stage placed the same 23 hold cells, its second round read
  every worst slack as sign-off does (+16.4 ps setup at SS, +4.7 ps shift hold at FF), and `5_2_route.odb` stayed
  as routed.

## Sign-off

`make signoff` rebuilds every result from a clean checkout: the flow to GDS with the shift-mode hold stage, `signoff run
signoff/auriga_ubd.toml --record`, and the project's own checks with their bad cases. After detailed routing `make eco` extracts the routed block, buffers slew and clock-pin misses and delays hold misses, and routes again; its log lists every cell it adds. Only SIGNOFF PASS is
signed off. In run 19 the flow took 2 h 39 min at twelve threads (38 minutes of it in detailed routing and 55 in the
ECO stage), the sign-off command 65 minutes and the own checks about 20 minutes, with trial runs beside it.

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
| `make ci` | The test command (`.ci/run` calls it): committed cases equal to the model's, lint, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through placement, `signoff run --early` on the placed database, the floorplan and scan check with its bad input, and the clock power breakdown's bad inputs |
| `make cases` | Regenerates `tests/cases/` from the reference model in `model/` |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow/$(RUN)` |
| `make cts`, `make route`, `make finish` | Clock trees with the project's clock script and the shift-mode hold stage (`make shift-hold`), routing and the final database, GDS included |
| `make signoff` | Rebuilds every result from a clean checkout to GDS, runs `signoff run signoff/auriga_ubd.toml --record` and every own check below with its bad case (run 19) |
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
