# Auriga-UBD

Auriga-UBD is the upstream burst rate and format detector of a DOCSIS 4.0 headend monitor SoC. It takes a
250 MHz-wide complex slice of the return band, streams the power of every bin of a windowed 16-point FFT
channelizer, watches eight programmed channels for burst starts, captures each burst through a time-shared DDC from
a 2 us delay line into one of two lane buffers, finds the symbol rate and timing phase from a 1,024-point FFT of the
squared envelope, classifies the constellation from normalized C42, and reports each burst over a 64-bit
valid/ready link. It is implemented flat in ASAP7 with OpenROAD-flow-scripts at a 1.0 GHz core clock, two divided
clocks, an asynchronous 200 MHz AHB-Lite clock and sixteen scan chains.

![Routed layout](runs/layout_routed.png)

The block is **not signed off**. The first full pass (run 05) took the placed design of run 04 through clock
trees, routing and GDS, and ran the sign-off command on all of it; every miss stands in `signoff/pending` with its
figure and cause. The RTL is frozen at commit b16f80f (section RTL Freeze).

## Targets and results

Figures name the run that made them; the runs are recorded in [runs/](runs/runs.rst). Runs 04 and 05 come from
the RTL of commit dd98eb6, which differs from the frozen RTL only in the divider clear of `clkgen` (two flops).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame latency, west last sample to east last bin | constant, at most 28 clk_quarter | 27 in every frame of every run; 27 on the placed netlist at all four alignments | `signoff --only bench`; `make check-netlist-latency`, run 04 |
| Engine throughput, sustained | at most 4,096 clk_core a burst | 3,716 (`burst_cycles`) | `signoff --only bench`, workload run |
| Engine SRAM read to write-back | at most 9 clk_core | 8 (7 registers and the SRAM read) on every store | `make check-engine-depth`, run 04 |
| Line and branch coverage | 90% | 95.7% and 91.7% | `signoff --only coverage`, frozen RTL |
| Mutants, all and control | 85% and 70% | 83.3% (25 of 30), open; 80.0% (16 of 20) | `signoff --only mutants`, frozen RTL |
| Cells, synthesized | plan 158,000, at most 316,000 | 157,519 (LANES = 2) | synthesis of the frozen RTL |
| Core outline | 1.7:1 at 54% over the placeable area | 289.4 x 170.6 um, 55.1% | `flow/outline.mk`, `make check-utilization`, run 04 |
| Setup at SS with OCV, placed | WNS within 5% of each period | met on every clock, least clk_core slack +30.7 ps | run 04 |
| Clock window, all synchronous sinks | 80 ps at SS and FF | 86.5 ps SS, 71.3 ps FF after the tree | `make check-clock-tree`, run 04 |
| Insertion, clk_core and divided clocks | 350 and 420 ps | 630 and 629 ps SS, 398 and 402 ps FF | `make check-clock-tree`, run 04 |
| clk_core port registers from their mean | 25 ps | 22.4 ps SS, 21.1 ps FF | `make check-clock-tree`, run 04 |
| SLVT share | at most 35% of cells | 4.3% of cells, 4.3% of area after the tree | `make check-vt-share`, run 04 |
| Four-state reset, one core reset | no unknown control output | pass on the frozen RTL's synthesized netlist; failed on run 04's RTL | `make check-netlist-reset` |
| Scan shift | every chain | 16 of 16 chains, 22,611 flops, on the placed netlist | `make check-scan-shift`, run 04 |
| Clock window after routing | 80 ps at SS and FF | 154.6 ps SS, 130.6 ps FF | `make check-clock-tree`, run 05 |
| Setup and hold, routed, extracted, 5% OCV | met in both modes at every corner | func setup -64 ps SS (10 endpoints); func hold -70 ps FF; shift hold -380 ps SS | `signoff run`, run 05 |
| Static IR drop | 3% per rail | 0.88% (6.1 mV) | `signoff run`, run 05 |
| Power, workload at TT | reported | 80.1 mW, 28.2 mW of it SRAM estimates | `signoff run`, run 05 |
| DRC, LVS, antennas | clean | DRC and antenna clean (DRC on 108 of 540 windows), LVS clean at the cells' pins; 2 router spacing markers at the FFT stores | `signoff run`, run 05 |
| Gate-level simulation | every bench run | all 12 runs pass on the synthesized and the final netlist, random and all-ones starts | `signoff run`, run 05 |

## Status

- Closed: RTL of every unit, the reference model and its cases, the bench (twelve runs), coverage in CI,
  constraints for both modes, floorplan, placement (met at SS in run 04), the project's clock-tree script, routing
  and GDS (run 05), and the project's own checks with their bad cases.
- Open, each in `signoff/pending` with its figure and cause: hold in both modes and a 64 ps setup miss (no repair
  ran after the tree at global route or after routing), slew on 457 pins, clock-pin slew on one leaf, the
  clock window and insertion limits, two router spacing markers beside the FFT stores, the RTL-to-netlist
  match (1,813 registers without a partner), mutants at 25 of 30 (bar 26), and the four-state reset on run 05's
  netlist, which the frozen RTL mends but which has not been routed yet.
- The next pass: the frozen RTL through the flow with repair_design at global route, a one-corner hold ECO on the
  routed database, the hclk tree delayed to the others in shift mode, and wider spacing between the FFT stores.
- `make signoff` has not been run end to end; run 05 was made stage by stage with the same scripts, and the
  sign-off run read it from a checkout of its own commit. The cell count is three times the plan's estimate.

## RTL Freeze

The RTL is frozen at commit b16f80f. Later RTL changes need a reason from a report, a review or a failing test.
At freeze the synthesized netlist has 157,519 cells with two lanes, and the outline is the one in
`flow/outline.mk`: die 293.706 x 174.960 um (51,387 um2), core 289.386 x 170.640 um (49,381 um2), with the core
inset 2.16 um on every side.

## Use

The project needs the installed `signoff` command (the sign-off tool), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with the slang front end, OpenROAD, Verilator and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): committed cases equal to the model's, lint, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through placement, `signoff run --early` on the placed database, and the floorplan and scan check with its bad input |
| `make cases` | Regenerates `tests/cases/` from the reference model in `model/` |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow/$(RUN)` |
| `make cts`, `make route`, `make finish` | Clock trees with the project's clock script, routing and the final database, GDS included |
| `make signoff` | Rebuilds every result from a clean checkout to GDS, runs `signoff run signoff/auriga_ubd.toml` and every own check below with its bad case; it has not yet been run end to end in one go (runs 04 and 05 were made stage by stage) |
| `make check-clock-tree`, `check-utilization`, `check-vt-share`, `check-engine-depth` | Own checks on a database (`CLOCK_DATABASE=`, `DATABASE=`), each with a bad case under `tests/cases/` run by the matching `-cases` target |
| `make check-netlist-reset`, `check-netlist-latency`, `check-scan-shift` | Own Icarus runs on a netlist (`NETLIST=`): four-state reset, frame latency, scan shift through every chain |

`build/` may be a link to a folder outside the checkout; it is never committed.

## Documents

The Auriga-UBD Specification gives the units, memories, clocks, resets, budgets, floorplan and clocking. The
Auriga-UBD Interface gives the ports, registers, report word, bin stream, lane allocation and ordering rules. The
Auriga-UBD Design Review gives the plan's review findings with their fixes and covering runs. All three are in
`doc/`, and the run records are in `runs/`.
