===============
Auriga-UBD Runs
===============

Each row is one flow run of the whole block at the SS corner. Timing is from
OpenSTA on the flow's database with placement parasitics and ideal clocks,
setup uncertainty and 5% OCV in. Hold, overflow and DRC count are given only
where the stage reached reports them.

.. list-table:: Flow runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core (ps)
     - WNS clk_quarter (ps)
     - TNS all (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 synthesis, LANES 3 and 2
     - 4f0ff45
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 20,237 (3 lanes), 18,549 (2 lanes)
   * - 02 placement, LANES 2
     - a652064
     - detailed placement
     - -378
     - -585
     - -58,878
     - not run
     - 0.099 (density)
     - not run
     - 20,015 with scan flops

The records of the runs that decided something follow the table's numbering.
