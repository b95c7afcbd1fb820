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
| Engine throughput, sustained | at most 4,096 clk_core a burst | 3,300 (`burst_cycles`) | `signoff --only bench`, workload run |
| Engine SRAM read to write-back | at most 9 clk_core | 8 (RTL unit bench) | engine unit bench, not yet on the netlist |
| Line and branch coverage | 90% | 95.3% and 91.4% | `signoff --only coverage` |
| Mutants, all and control | 85% and 70% | 86.7% and 75.0% | `signoff --only mutants` |
| Cells, synthesized | plan 52,000; size check 156,000 | 147,458 (LANES = 2) | run 01 |
| Setup at SS with OCV, placed | WNS within 5% of each period | see run table | run 02 |
| Skew, insertion, cross-clock window | 80 ps; 350 and 420 ps; 80 ps | not built yet | clock tree not run |
| SLVT share | at most 35% of cells | not measured on a final netlist | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Status

- Closed: RTL of every unit, the reference model and its cases, the self-checking bench (eleven runs), coverage and
  mutants in CI, constraints for both modes, floorplan, macro and pin placement, power grid and placement scripts.
- Open: clock-tree synthesis with the project's own clock script, routing, GDS, the full sign-off run in both modes,
  the project's own clock, SLVT, scan-shift and netlist-latency scripts, and RTL freeze. The cell count is 2.8 times
  the plan's estimate. Items that fail stand in `signoff/pending` with their figures.

## Use

The project needs the installed `signoff` command (the sign-off tool), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with the slang front end, OpenROAD, Verilator and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command: cases, lint, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make cases` | Regenerates `tests/cases/` from the reference model in `model/` |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow/$(RUN)` |
| `make signoff` | Rebuilds every result from a clean checkout and runs `signoff run signoff/auriga_ubd.toml` |

`build/` may be a link to a folder outside the checkout; it is never committed.

## Documents

- `doc/specification.rst`: units, memories, clocks, resets, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, registers, report word, bin stream, lane allocation and ordering rules.
- `doc/design_review.rst`: the plan's review findings with their fixes and covering runs.
