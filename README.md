# Auriga-UBD

Auriga-UBD is the upstream burst rate and format detector of a DOCSIS 4.0 headend monitor SoC. It takes a
250 MHz-wide complex slice of the return band, streams the power of every bin of a windowed 16-point FFT
channelizer, watches eight programmed channels for burst starts, captures each burst through a time-shared DDC from
a 2 us delay line into one of two lane buffers, finds the symbol rate and timing phase from a 1,024-point FFT of the
squared envelope, classifies the constellation from normalized C42, and reports each burst over a 64-bit
valid/ready link. It is implemented flat in ASAP7 with OpenROAD-flow-scripts at a 1.0 GHz core clock, two divided
clocks, an asynchronous 200 MHz AHB-Lite clock and sixteen scan chains.

![Routed layout, release 2.1 (run 36)](runs/36_layout_routed.png)

The picture is the routed block of release 2.1 (run 36): the delay line at the south edge left of centre, the two
burst buffers against the north edge, the four FFT stores in a 2 x 2 block at the south-east, the logic around
them, and the vertical M7 supply straps. The ECO's 98 cells stand in former filler sites in the north-west corner,
next to the status crossing's counters, the register file's read path and the configuration shadow
([runs/36_eco_cells.png](runs/36_eco_cells.png)). The clock trees, whose cells are release 1.4's, are drawn over
the macros in [runs/27_clock_tree_routed.png](runs/27_clock_tree_routed.png).

**Release 2.1.** Release 2.1 is the design built by run 36, `make signoff RUN=r36 NUM_CORES=12` of commit e4f7d11
on flow stages built from the same flow inputs just before it. It keeps release 2.0's changes (the four event
counters saturate at 0xFFFF and the ID register reads 0x55424402) and mends both hclk handshakes over a core
reset: no snapshot is taken while the core is in reset, so counter and STATUS reads return the last snapshot until
the first one after the release, and a reload in flight when a core reset begins is acknowledged within one round
trip without a load. Both changes are one functional ECO on the release's final database, which adds 98 cells in
former filler sites, moves and removes none, and routes every net again from the release's guides. The sign-off
command gave SIGNOFF PASS on both configurations (27 and 29 passed); `--release` was not run on release 2.1. Open: the project's own `clock_tree` check (below). The run record is
[runs/36_release_2_1.rst](runs/36_release_2_1.rst).

## Targets and results

The table gives every target with release 2.1's figure from run 36 (the ECO's sign-off and own checks on the
ECO's final database and the patched synthesis). Runs are recorded in [runs/](runs/runs.rst), and run 36's
sign-off figures of its release database and of release 2.1 are in `runs/signoff.csv`, written by its `--record`
runs.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame latency, west last sample to east last bin | constant, at most 28 clk_quarter | 27 in every frame of every bench run; 27 (108 clk_core cycles) on the final netlist at all four alignments | `signoff` bench and goals, `make check-netlist-latency` |
| Engine throughput, sustained | at most 4,096 clk_core a burst | 3,716 (`burst_cycles`) | `signoff` bench workload |
| Engine SRAM read to write-back | at most 9 clk_core | 8 (7 registers and the SRAM read) on every store | `make check-engine-depth` |
| Line and branch coverage | 90% | 95.6% and 91.7% | `signoff` coverage |
| Mutants, all and control | 85% and 70% | 90.0% (27 of 30) and 75.0% (15 of 20); every survivor caught or proved unable to reach the ports | `signoff` mutants, `make survivor-benches`, `make survivor-proof-91`, `make survivor-proof-105` |
| Cells, synthesized | plan 158,000, at most 316,000 | 157,826 (patched synthesis, LANES = 2); 158,561 placed, 98 of them added by the ECO | `signoff` size and frozen |
| Outline | die at most 51,387 um2, aspect 1.65 to 1.75 | 293.706 x 174.960 um (51,387 um2), aspect 1.679 | `signoff` goals |
| Setup at SS, TT and FF with 5% OCV, routed and extracted | met | func +13.2 ps SS, +153.8 TT, +215.4 FF; shift +889.9 ps SS | `signoff` slack |
| Hold at SS, TT and FF | met | func +52.2, +28.3, +8.6 ps; shift +14.7, +15.5, +6.7 ps | `signoff` slack |
| Clock window, all synchronous sinks | 80 ps at SS and FF | 64.0 ps SS, 56.6 ps FF | `make check-clock-tree` |
| Skew per domain, SS / FF | bounded by the window | clk_core 59.9 / 48.3, clk_half 38.1 / 29.0, clk_quarter 62.5 / 48.5, hclk 7.3 / 6.6 ps (hclk limit 80) | `make check-clock-tree` |
| Insertion, clk_core and divided clocks | 350 and 420 ps | clk_core 415.1 ps SS (285.4 FF), missed; clk_half 407.6, clk_quarter 419.2 ps SS | `make check-clock-tree` |
| clk_core port registers from their mean | 25 ps | 25.2 ps SS, missed, and 23.0 ps FF (own check, 120 registers); 25.1 ps SS against 50 in the sign-off command | `make check-clock-tree`, `signoff` clocks |
| SLVT share | at most 35% of cells | 4.9% of cells, 4.4% of cell area | `make check-vt-share` |
| Slew, capacitance, fanout | library limits | 0 pins over at any corner; worst slew 0.300 ns at SS against 0.32 | `signoff` electrical |
| Clock-pin slew | 60 ps at TT | 25.3 ps worst of 22,551 clock pins | `signoff` clocks |
| Static IR drop | 3% per rail | 0.62% (4.4 mV) on VDD, 0.51% on VSS, from the M7 supply pins | `signoff` ir |
| Power, workload at TT | reported | 77.9 mW, of it 12.9 mW clock tree and 28.2 mW SRAM (estimate from the specification's macro figures) | `signoff` power |
| DRC, LVS, routing | clean | DRC 0 (on 108 of the die's 540 windows), LVS pass, 0 router violations, 0 opens and shorts; the kit has no antenna rules | `signoff` |
| ECO against the release database | pins, outline, tree and placement frozen | 0 changes to each; 98 cells added, none moved or removed, wires of 68,681 nets changed (every net routed again), against run 36's release database | `signoff` frozen |
| RTL to netlist, netlist to netlist | proved | rtl: 23,461 of 23,478 register next states and every output, clock, reset and macro input proved, the other 17 by 64 random runs of 20,000 cycles; equiv: every output and register of the final netlist proved equal to the patched synthesis | `signoff` rtl and equiv |
| Gate-level simulation | every bench run | 24 of 24 on the synthesized and the final netlist | `signoff` gatesim |
| Four-state reset, one core reset | no unknown control output | pass on the final netlist | `make check-netlist-reset` |
| Scan shift | every chain | 16 of 16 chains shift on the final netlist, 22,549 flops (the two divider flops are off the chains) | `make check-scan-shift` |
| Floorplan and scan targets, utilization | floorplan table, 54 +- 3% | pass on the ECO's final database; 55.1% starting utilization | `make check-floorplan`, `make check-utilization` |

## Open items

- `clock_tree` (own check, in `signoff/pending`). On release 2.1's final database clk_core's insertion is
  415.1 ps at SS against 350 (415.1 ps in release 2.0). The divided clocks leave their dividers about 100 ps behind
  clk_core, and clk_core's balance stages delay it to meet them, so its insertion stays about 65 ps over its limit.
  The clk_core port registers are 25.2 ps from their mean at SS against 25 (26.0 ps on run 36's release
  database, 25.1 ps in release 2.0).
- The tree stage does not repeat exactly: two of its lists are sorted on object handles, whose text holds memory
  addresses, so the names of 12 delay-chain buffers, and from them the detailed routing, follow one of two orders
  ([runs/27_release_1_4.rst](runs/27_release_1_4.rst), Stage checksums). Run 36 took the order of run 24, so its
  release database is not run 27's byte for byte, and release 2.1's ECO and sign-off are on run 36's own release
  database.
- The ECO's routing is not incremental: after the edit every net is routed again from its guides (44.9 min and
  25.3 GB at twelve threads in run 36). Run 30's attempt to keep the release's wires failed on corner spacing
  ([runs/30_release_2_0_attempt.rst](runs/30_release_2_0_attempt.rst)).
- CI is above its aim of 20 minutes: 21.8 min (1,309 s) at the previous landing, and 29.0 min in a local
  `.ci/run` of c534a9b beside run 36's flow and a mutant run. The flow lane (synthesis, placement and the
  placement check) is the critical path.

## Earlier releases

- Release 2.0: run 35, commit 3c8fc1c, [runs/35_release_2_0.rst](runs/35_release_2_0.rst).
- Release 1.4: run 27, commit 5a8fa9f, [runs/27_release_1_4.rst](runs/27_release_1_4.rst).
- Release 1.3: run 22, commit 0b22cf5, [runs/22_release_1_3.rst](runs/22_release_1_3.rst).
- Release 1.2: run 19, commit d4f8a16, [runs/19_release_1_2.rst](runs/19_release_1_2.rst).
- Release 1.1: run 13, commit 7463aa5, [runs/13_third_full_pass.rst](runs/13_third_full_pass.rst).

Each stays buildable from its commit.

## Sign-off

`make signoff` rebuilds every result from a clean checkout: the flow to GDS with the shift-mode hold stage, `signoff
run signoff/auriga_ubd.toml --record` on release 1.4's database with the project's own checks beside it, then
release 2.1's ECO on that database with `signoff run signoff/auriga_ubd_eco.toml --record`, its own checks, its
hand-off views and the wire report beside it. The sign-off command is the installed `signoff` tool, and only its
SIGNOFF PASS is signed off. The project's own checks cover what it does not measure, and their rows in
`signoff/pending` are not its bars. After detailed routing `make eco` extracts the routed block, lists slew,
clock-pin and hold misses in one-corner sessions, mends them, routes again, and repeats while a miss is listed; its
log lists every cell it adds. In run 35 the flow took 2 h 31 min at twelve threads, the release sign-off 28.5 min,
the ECO layout 44 min and the ECO's sign-off 28.6 min, 4 h 12 min in all at a peak of 29.5 GB. In run 36 the flow
took 3 h 30 min (3 h 20 min of it ahead of `make signoff`), the release sign-off 34.3 min, the ECO layout 63.5 min and the ECO's sign-off 39.9 min, at a peak of 31.1 GB.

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
| `make ci` | The test command (`.ci/run` calls it): committed cases equal to the model's, lint, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through placement, `signoff run --early` on the placed database, the floorplan and scan check with its bad input, the bad inputs of the clock power breakdown and the ECO balance plan, release 2.1's counter and shadow unit benches (`make eco-counter-bench`) and patched design and bench (`make eco-bench-signoff`), and the answers to the surviving mutants (`make survivor-benches`). The flow, the sign-off command's source checks and the small checks run side by side, each with its log and wall time in `build/ci` (24.7 min in a local `.ci/run` of 746b351 beside a sign-off run, against 31 min one after another; the flow lane is the critical path) |
| `make cases` | Regenerates `tests/cases/` from the reference model in `model/` |
| `make burst-study` | The model's rate and constellation for 160 clean full-length 5.12 Msym/s bursts, with the stimulus's balanced symbols and with independent ones, into `build/study` (about 35 s), for the Specification's section 12 |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow/$(RUN)` |
| `make cts`, `make route`, `make finish` | Clock trees with the project's clock script and the shift-mode hold stage (`make shift-hold`), routing and the final database, GDS included |
| `make signoff` | Rebuilds every result from a clean checkout to GDS, runs `signoff run signoff/auriga_ubd.toml --record` and every own check below with its bad case, then the release 2.0 ECO on that database with its own sign-off, own checks, hand-off views and wire report, one step after another for memory, with a memory log in `build/logs/<run>` (run 35) |
| `make eco`, `make eco-finish` | The post-route ECO stage on `5_2_route.odb` in one-corner list sessions and an edit session, writing `5_2_eco.odb`; fill and the final steps from it (both part of `make signoff`) |
| `make report-data-nets`, `report-hold-crossings`, `report-hold-cells`, `report-clock-nets`, `report-clock-power` | Global-route estimates against sign-off extraction, hold buffers by launch and capture clock, hold buffers by stage, clock-net delays, clock power at TT by domain and part |
| `make eco-sources`, `eco-synth`, `eco-bench` | Release 2.1: the patched copy of RTL, bench and model under `build/eco/src` (from `eco/*.patch`), its synthesis, and the counter, shadow and top-level benches on the patched and the frozen RTL, where each release 2.1 check must fail with its own line |
| `make eco-layout`, `eco-signoff`, `eco-own-checks`, `eco-functional`, `eco-handoff` | Release 2.1: the functional ECO on the release's final database (`flow/eco_functional*.tcl`), `signoff run signoff/auriga_ubd_eco.toml`, the own checks on the ECO's database, all of them in order, and the ECO's hand-off views (written and read back as in `make handoff`, into `build/handoff/<run>_eco`) |
| `make survivor-benches`, `survivor-proof-91`, `survivor-proof-105` | The eight mutants that survived the sign-off command's draw (the same eight for releases 1.4, 2.0 and 2.1): unit benches that catch survivors 7, 95 and 111 on the mutated RTL and pass on the frozen RTL, and induction proofs that survivors 1, 17 and 96 (and 91 and 105, in targets of their own of about ten and twelve minutes) reach no port that a user reads, each with a control change that must be refuted. Table and reasons in [tests/survivors/README.rst](tests/survivors/README.rst) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and both modes' SDC of the final database into `build/handoff/$(RUN)`, each read back once |
| `make check-clock-tree`, `check-utilization`, `check-vt-share`, `check-engine-depth` | Own checks on a database (`CLOCK_DATABASE=`, `DATABASE=`), each with a bad case under `tests/cases/` run by the matching `-cases` target |
| `make check-netlist-reset`, `check-netlist-latency`, `check-scan-shift` | Own Icarus runs on a netlist (`NETLIST=`): four-state reset, frame latency, scan shift through every chain |

`build/` may be a link to a folder outside the checkout; it is never committed.

## Documents

The Auriga-UBD Specification gives the units, memories, clocks, resets, budgets, floorplan and clocking. The
Auriga-UBD Interface gives the ports, registers, report word, bin stream, lane allocation and ordering rules. The
Auriga-UBD Design Review gives the plan's review findings with their fixes and covering runs. All three are in
`doc/`, and the run records are in `runs/`.
