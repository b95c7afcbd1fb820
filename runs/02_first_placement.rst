==================================
Run 02: First Placement at 1.0 GHz
==================================

The full RTL with two lanes was taken through synthesis, floorplan, macro and
pin placement, power grid, global and detailed placement (``make synth
floorplan place``, eight threads, 36 minutes) on commit a652064's flow. The
outline came from the plan's formula applied to the synthesized netlist, core
282.7 x 166.3 um, 54.0% over the placeable area. The floorplan check passed
(pin sides, macro orientation and edges, keep-outs, sixteen chains holding all
20,180 flops).

The placement check reported, per clock:

.. code-block:: text

   [INFO FLW-0949] clk_core     WNS   -378.2 ps  TNS   -26211.8 ps     247 failing endpoints
   [INFO FLW-0949] clk_half     WNS      0.0 ps  TNS        0.0 ps       0 failing endpoints
   [INFO FLW-0949] clk_quarter  WNS   -584.5 ps  TNS   -32666.3 ps      85 failing endpoints
   [INFO FLW-0949] hclk         WNS      0.0 ps  TNS        0.0 ps       0 failing endpoints

The worst clk_core path runs inside the engine's serial divider, from
``u_fft_engine.u_divider.shifted[0]`` to ``remainder[0]``: one cycle holds a
27-bit subtraction and the quotient selection. The worst clk_quarter paths
start at the configuration shadow (``cfg_ch_width``, a clk_core register) and
end in the channel monitor's filter registers. The clocks are synchronous and
no exception is allowed among them, so that path has one clk_core period, and
the width selected the filter shift combinationally inside it. The other
failing groups, all within about -170 ps, were the lanes' state and sums, the
DDC's restart tag, NCO, CIC, half-band and channel filter, and the engine's
reference sum, store write data and butterfly.

The fix is in the RTL: the monitor and detector take a clk_quarter copy of their
configuration, and the divider, the engine's long stages, the DDC and lane
stages are split. These changes are being made after this run; their placed
figures will be a new run.

Global placement aborted once in ``Search::findRequireds`` while rebuffering
the nets from the divider flops to the clock buffers; those six nets are now
marked dont_touch by ``flow/divider_paths.tcl`` and the run completed.
