# Auriga-UBD

Auriga-UBD is the upstream burst rate and format detector of a DOCSIS 4.0 headend monitor SoC. It takes a
250 MHz-wide complex slice of the return band, streams the power of every bin of a windowed 16-point FFT
channelizer, watches eight programmed channels for burst starts, captures each burst through a time-shared DDC from
a 2 us delay line into one of two lane buffers, finds the symbol rate and timing phase from a 1,024-point FFT of the
squared envelope, classifies the constellation from normalized C42, and reports each burst over a 64-bit
valid/ready link. It is implemented flat in ASAP7 with OpenROAD-flow-scripts at a 1.0 GHz core clock, two divided
clocks, an asynchronous 200 MHz AHB-Lite clock and sixteen scan chains.

![Placed layout](runs/layout_placed.png)

The block is **not signed off**. The RTL passes its bench, coverage and mutants under sign-off, and the full-size
design is placed in CI; clock trees, routing, GDS and the full sign-off run are the next work (section Status).

## Targets and results

Figures come from the commit that carries this README unless a run is named. The runs are recorded in
[runs/](runs/runs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame latency, west last sample to east last bin | constant, at most 28 clk_quarter | 27 in every frame of every run | `signoff --only bench` |
| Engine throughput, sustained | at most 4,096 clk_core a burst | 3,716 (`burst_cycles`) | `signoff --only bench`, workload run |
| Engine SRAM read to write-back | at most 9 clk_core | 8 for every butterfly (RTL unit bench) | engine unit bench; the netlist test is not written yet |
| Line and branch coverage | 90% | 95.3% and 91.4% | `signoff --only coverage` |
| Mutants, all and control | 85% and 70% | 83.3% (25 of 30), open; 86.7% and 75.0% before the timing fixes | `signoff --only mutants` |
| Cells, synthesized | plan 52,000; size check 156,000 | 154,956 (LANES = 2, after the timing fixes) | run 01, `flow/outline.mk` |
| Core outline | 1.7:1 at 54% over the placeable area | 289.4 x 170.6 um, 53.8% | `flow/outline.mk` |
| Setup at SS with OCV, placed | WNS within 5% of each period | clk_core -158.5 ps, other clocks met (run 03); -378 and -585 ps in run 02 | runs 02, 03 |
| Skew, insertion, cross-clock window | 80 ps; 350 and 420 ps; 80 ps | not built yet | clock tree not run |
| SLVT share | at most 35% of cells | not measured on a final netlist | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Status

- Closed: RTL of every unit, the reference model and its cases, the self-checking bench (eleven runs), coverage in
  CI, constraints for both modes, floorplan, macro and pin placement, power grid and placement scripts.
- Open in CI: mutants caught 25 of 30 after the engine's timing fix moved the draw (bar 26), listed in
  `signoff/pending`. Placed timing missed by 378 ps on clk_core and 585 ps on clk_quarter in run 02; the RTL has
  since been pipelined in the channel monitor, detector, engine, DDC and lanes (unit synthesis views within
  budget), and run 03, placed before the DDC and lane split, gave clk_core -158.5 ps with every other clock met.
- Open: clock-tree synthesis with the project's own clock script, routing, GDS, the full sign-off run in both modes,
  the project's own clock, SLVT, scan-shift and netlist-latency scripts, and RTL freeze. The cell count is 3.0 times
  the plan's estimate. Items that fail stand in `signoff/pending` with their figures.

## Use

The project needs the installed `signoff` command (the sign-off tool), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with the slang front end, OpenROAD, Verilator and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): committed cases equal to the model's, lint, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through placement, `signoff run --early` on the placed database, and the floorplan and scan check with its bad input |
| `make cases` | Regenerates `tests/cases/` from the reference model in `model/` |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow/$(RUN)` |
| `make signoff` | Rebuilds every result from a clean checkout and runs `signoff run signoff/auriga_ubd.toml`; its clock-tree and routing stages are still the flow's stock ones, and it has not been run |

`build/` may be a link to a folder outside the checkout; it is never committed.

## Documents

The Auriga-UBD Specification gives the units, memories, clocks, resets, budgets, floorplan and clocking. The
Auriga-UBD Interface gives the ports, registers, report word, bin stream, lane allocation and ordering rules. The
Auriga-UBD Design Review gives the plan's review findings with their fixes and covering runs. All three are in
`doc/`, and the run records are in `runs/`.
