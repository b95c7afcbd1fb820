======================================
Run 01: First Synthesis and Lane Count
======================================

The whole RTL was synthesized at full size with the flow's synthesis step
(``make synth``, Yosys with the slang front end, ASAP7 SS libraries, adder map
empty) once with the default of three lanes and once with ``LANES`` = 2
(``VERILOG_TOP_PARAMS="LANES 2"``). The counts below are Yosys's own statistics
(``synth_stat.txt``) and include clock-tree-free buffers that synthesis
inserted.

.. list-table:: Cell counts at the first synthesis
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Area with macros (um2)
     - Macros
   * - 3
     - 162,540
     - 22,451
     - 27,961
     - 8
   * - 2
     - 147,458
     - not read
     - 24,797
     - 7

Both counts are far above the planned 52,000 cells. The sign-off size check
allows 1.5 times the locked 104,000, that is 156,000, which three lanes exceed.
Two lanes come nearest the planned size, so ``LANES`` is set to 2, as the
requirements ask. A second synthesis with Yosys's ABC mapping in place of
``-noabc`` gave 163,046 cells for three lanes, so the count does not come from
the mapping.

The unit syntheses run while the RTL was written put most of the area in the
DDC (about 63,000 ASAP7 cells, of which the 63-tap channel filter's sample
store is 5,376 flip-flops), the FFT engine (about 26,000) and the classifier
(about 21,500). The channel filter is the fix for design-review finding O2 and
the second review's case 3, so its storage stays. Bringing these units toward
the planned size is open work.
