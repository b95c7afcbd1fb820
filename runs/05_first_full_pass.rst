==============================
Run 05: First Full Pass to GDS
==============================

Run 04's tree was routed on M2 to M7 and written to GDS (``do-route``,
``do-finish``, ``do-gds`` on ``build/flow/r04``, eight threads), and the
sign-off command ran on all of it in both modes at every corner
(``signoff run signoff/auriga_ubd.toml -j 10`` in a checkout of commit
dd98eb6, whose RTL, bench and constraints the database was built from). The
RTL was frozen afterwards at b16f80f, which changes only the divider clear of
``clkgen``; that RTL has not been placed yet.

Routing
-------

Global routing finished with no overflow after its extra iterations, 20.2%
of the resources used (M2 44.6%, M3 30.6%) and 1,070,327 um of wire. Repair
at global route was skipped (``SKIP_INCREMENTAL_REPAIR``, see run 04).
Detailed routing took 55 minutes and 23.2 GB, from 29,967 violations after
the first pass to 110 after the fourth, and ended with two:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_fft_engine.u_store\[0\].u_store.u_macro net:u_fft_engine.u_store\[1\].u_store.rdata\[0\]
       bbox = (223.6100, 44.1600) - (223.6340, 44.2080) on Layer M4
   violation type: Metal Spacing
       srcs: inst:u_fft_engine.u_store\[2\].u_store.u_macro net:u_fft_engine.u_store\[3\].u_store.rdata\[0\]
       bbox = (235.1940, 44.1600) - (235.2180, 44.2080) on Layer M4

Both lie where one FFT store's first read-data pin leaves beside the next
store's edge, so the stores' spacing is the next floorplan change. No
antenna violation was found after routing.

Sign-off
--------

.. list-table:: Sign-off of run 05
   :header-rows: 1

   * - Group
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, size
     - pass
     - bench 12 of 12 runs, coverage 95.7% / 91.7%
   * - gatesim
     - pass
     - every run on the synthesized and the final netlist, from random and all-ones starts
   * - equiv, lvs, drc, antenna, placement, grid, macros, power, ir, parasitics, corners
     - pass
     - DRC on 108 of 540 windows; LVS traces metal to cell pins, the kit has no device deck
   * - sdc, constrained, exceptions
     - pass
     -
   * - structure
     - open, mended
     - hresp, rpt_data[9] and rpt_data[10] constant and htrans[0] unread, now listed with reasons
   * - crossings
     - open, mended
     - chain 11 (hclk) ends on scan_out[11], which func.sdc timed against clk_core; now hclk
   * - rtl
     - open
     - 1,813 RTL registers have no partner in the netlist, so 221 registers that read them compare as different and 142 are undecided
   * - slack
     - open
     - func setup -64 ps at SS (10 endpoints), func hold -70 ps at FF (346), shift hold -380 ps at SS (up to 1,294)
   * - electrical
     - open
     - 457 pins over the slew limit at SS, worst 0.695 ns against 0.32
   * - clocks
     - open
     - clock-pin slew 183 ps at TT against 60 on 22 pins
   * - mutants
     - open
     - 25 of 30 over all modules, 16 of 20 in control logic

Power over the workload run is 80.1 mW at TT (28.2 mW of it in the SRAMs, whose figures are the
specification's estimates), and static IR drop is 0.88% (6.1 mV) against 3%.

The structure and crossing fixes were checked on this database with the
frozen configuration (``--only structure,crossings``, both pass).

Own checks on the final database: SLVT 4.3% of cells; utilization 55.1% at
the start; engine read to write-back 8 cycles; netlist frame latency 27;
sixteen chains shift; the four-state reset fails, as run 04 found, on this
RTL. The clock-tree check after routing:

.. code-block:: text

   final SS clk_core    16193 sinks  mean  586.7  early  563.2  late  681.3  skew 118.1 ps
   final SS clk_half      232 sinks  mean  541.4  early  529.9  late  595.7  skew  65.8 ps
   final SS clk_quarter  5592 sinks  mean  564.2  early  526.6  late  610.2  skew  83.6 ps
   final SS window over clk_core, clk_half and clk_quarter 154.6 ps (526.6 to 681.3)
   final SS port registers 100  mean  586.0  early  572.9  late  590.5  from mean  13.1 ps
   final FF window over clk_core, clk_half and clk_quarter 130.6 ps (321.1 to 451.6)

Routing widened every domain's skew (clk_core 67 to 118 ps at SS), most of it
in the leaf whose clock pins reach 183 ps of slew.

Causes and next steps
---------------------

- Hold in func mode sits on scan-chain inputs inside the engine; in shift mode
  scan_clk reaches the hclk tree about 420 ps ahead of the synchronous trees,
  so the hclk-to-core synchronizers and chain 11's end fail hold. Both call
  for a hold repair at each corner alone, as a routed ECO, and for a delay on
  the hclk tree that matches it to the others in shift mode.
- The slew misses come from skipping repair_design with the rest of the
  global-route repair; it goes back in on its own.
- The insertion limits cannot be met while the divider stage (about 300 ps
  at SS) and a six-level clk_quarter tree set the common arrival.
