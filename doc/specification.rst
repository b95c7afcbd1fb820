========================
Auriga-UBD Specification
========================

1 Design
========

Auriga-UBD finds and classifies every SC-QAM burst in a 250 MHz-wide complex slice of the DOCSIS 4.0 upstream
band. The SoC carries one block per upstream RF port. The front end delivers one 12-bit I/Q sample every four
clk_core cycles (250 MS/s). A windowed 16-point FFT channelizer cuts the stream into frames of 16 bins. The bins
feed the bin-power stream at the east edge and a power monitor for each of eight programmed channels. A channel
whose power rises is given a capture lane. The lane tunes a time-shared DDC to the channel's center, reads the
wideband stream from a 2.048 us delay line so that the capture begins before the detected start, and stores up to
1,024 baseband samples at 15.625 MS/s. A shared engine removes the mean of the burst's squared envelope, takes its
1,024-point FFT and finds the symbol-rate line and its phase. The classifier snaps the line to a DOCSIS rate,
interpolates the symbols, decides the constellation from normalized C42 and \|C40\|, and sends a 64-bit report
over a valid/ready link.

The block is implemented flat in ASAP7 at 1.0 GHz as one level, ``auriga_ubd``, with seven SRAM macros. Its
sizing parameter is ``LANES`` (default 2, accepted 2 to 3). Each lane adds one 256x128 burst buffer and one
concurrent capture. The planned size is about 52,000 cells, an estimate until the first synthesis.

Everything seen at the ports and registers is specified in the Auriga-UBD Interface. The figures below are
targets, budgets derived from them, or estimates.

2 Units and Pipeline
====================

The units are listed below in data-flow order. Each is one module in its own file.

==================== ========================= ====================================================== ==============
Unit                 Clock                     Function                                               Macros
==================== ========================= ====================================================== ==============
``fe_port``          clk_core to clk_quarter   West input registers, fe_valid phase measurement,      none
                                               one sample per clk_quarter cycle
``clkgen``           clk_core                  Divider flops, ``core_phase``, scan clock              none
                                               multiplexers, clock buffers, reset synchronizer
                                               and stretcher
``channelizer``      clk_quarter               16-tap window, 16-point radix-2\ :sup:`2` single-path  none
                                               delay feedback FFT, bin power, frame count
``detector``         clk_quarter               Per-bin smoothed power, occupancy with hysteresis      none
``channel_monitor``  clk_quarter               Per-channel power taken from its bin, start and end    none
                                               events
``bin_stream``       clk_quarter to clk_core   Bin stream across the die, alignment to the fixed      none
                                               latency, east port registers
``delay_line``       clk_half                  512-sample delay of the wideband stream                1 x 256x64
``lane_allocator``   clk_core                  Lane assignment, per-lane frozen configuration,        none
                                               start and drop counts
``ddc``              clk_core                  Per-lane NCO and mixer, CIC, half-band, 63-tap         none
                                               channel filter
``lane`` (x LANES)   clk_core, clk_half        Capture, confirmation, power sum, burst buffer         1 x 256x128
                                               and its shared read port                               each
``fft_engine``       clk_core                  Mean removal, envelope load, 512-point complex FFT,    4 x 256x64
                                               real split, peak search, CORDIC phase
``classifier``       clk_quarter               Rate snap, phase correction, symbol interpolation,     none
                                               cumulants, constellation decision
``report_link``      clk_core                  Four-entry report queue, east valid/ready port         none
``ahb_regs``         hclk, clk_core            AHB-Lite slave, register file, configuration shadow,   none
                                               counter and status snapshots
==================== ========================= ====================================================== ==============

``LANES`` is 2 by default because the first synthesis gave 162,540 cells with three lanes and 147,458 with two, so
two lanes come nearest the planned 52,000 cells.

Macros, clock gates, clock multiplexers, clock buffers and synchronizers are used only through the wrappers
``sram_256x64``, ``sram_256x128``, ``clock_gate``, ``clock_mux``, ``clock_buffer`` and ``synchronizer``.

2.1 Detection
-------------

A frame is 16 consecutive wideband samples. Frames are numbered by a 24-bit count that starts at 0 on the release
of the core reset and wraps. The channelizer windows each frame, transforms it in a single-path delay feedback
FFT and forms the power of each bin, one bin per clk_quarter cycle in bit-reversed order. The detector smooths
each bin's power and flags the bin occupied, with hysteresis between the two levels of BIN_THRESH.

The channel monitor serves channels 0 to 7 in order in every frame. For an enabled channel it takes the FFT output
of the bin nearest to the channel's center, mixes it by the channel's offset from that bin's center, and smooths
its power with two cascaded one-pole filters whose shift depends on the channel width. The result is compared with
the channel's on threshold and with half of it. An upward crossing raises a start event and a downward crossing an
end event, each carrying the channel and the frame number. A 15.625 MHz bin can hold three 6.4 MHz channels, and
each of them is watched on its own, so a burst raises a start only on a channel whose own power rose.

.. admonition:: To be completed from the RTL

   Window coefficients and their width. FFT scaling per stage and the bin power's scaling to 16 bits. The
   detector's smoothing constant and its comparisons with BIN_THRESH. The monitor's smoothing shift for each
   width, the width of its offset mixer, and its comparisons.

2.2 Capture
-----------

The allocator gives each start event the lowest-numbered free lane and copies the channel's frequency, width and
confirm threshold into it. The lane keeps this copy until it is released, so a register write never retunes a
capture in progress. A channel is in a burst from its start event to its end event, in undelayed time. A start
that follows an end on the same channel therefore takes another free lane, even while the first lane is still
storing delayed samples.

The delay line holds 512 samples (32 frames, 2.048 us), so a lane can store from 24 frames before the detected
start. The DDC serves the lanes in a four-slot frame of clk_core cycles for each wideband sample. Slot n carries
lane n and the slots without a lane are idle, so each integrator's feedback spans four cycles and every integrator
stage can be a single register. Each slot has a 24-bit NCO phase accumulator and a complex mixer, a 4-stage CIC that
decimates by 8 to 31.25 MS/s, a compensating half-band that decimates by 2 to 15.625 MS/s, and a 63-tap channel
filter with one coefficient set for each width (1.6, 3.2 and 6.4 MHz). A slot's state is cleared when its lane is
allocated. Channels narrower than 1.6 MHz use the 1.6 MHz set, so their neighbours within that band are not
rejected.

The lane stores one 16-bit I and Q sample per delayed frame, forms each sample's power word, accumulates the
power sum and decides confirmation. The capture and confirmation rules are given in the Auriga-UBD Interface,
section 6.

.. admonition:: To be completed from the RTL

   NCO phase-to-amplitude method and widths. CIC and half-band word widths and scaling. Half-band and channel
   filter coefficients and their quantization. The number of channel-filter multipliers (at most four) and their
   schedule. The delayed frame, relative to the start frame, at which a slot is cleared.

2.3 Analysis
------------

The engine takes confirmed lanes in order of capture completion. It divides the lane's power sum by its length
to get the mean, and loads the power words less the mean as a 1,024-point real sequence, packed into 512 complex
points with even samples real and odd samples imaginary. Points beyond the capture are zero. Without the mean
removal, the zero fill after a short capture turns the envelope's DC term into a pulse whose spectrum hides the
rate line. Nine radix-2 passes and the real split give 1,024 bins, and the peak of \|X[k]\|\ :sup:`2` is searched
only within two bins of the rate lines that the lane's width allows. A CORDIC gives the peak's phase.

The engine's store holds 512 complex points of 16-bit I and Q, two points to a 64-bit word. Banks A (stores 0 and
1) and B (stores 2 and 3) alternate as source and destination, so every pass reads one bank and writes the
other. One radix-2 butterfly issues each clk_core cycle. The complex multiplier is pipelined so that an operand's
SRAM read and its write-back are at most 9 clk_core cycles apart, with 8 as the design target.

A rate line generally falls between FFT bins (5.12 Msym/s lies at bin 335.54), so the phase of the peak bin is
biased by up to half a bin. The classifier snaps the peak to the nearest allowed DOCSIS rate, removes the phase
bias that the line's offset from the peak bin implies, and interpolates the symbols from the lane's buffer. It
accumulates C20, C21, C40 and C42, decides the constellation from normalized C42 and \|C40\|, and releases the
lane when its report enters the queue.

.. admonition:: To be completed from the RTL

   Scaling of the loaded sequence to 16 bits and of each FFT pass. The mean division and its cycle count. CORDIC
   iterations and phase width. The phase-bias correction, the interpolator, the cumulant widths, the normalization
   and the decision thresholds.

3 Memories
==========

The seven macros are the ASAP7 platform's fakeram views. They are placed unrotated (N or FN) because their pins
are on M4 along one vertical edge. Sizes come from the abstract views, so every area, timing and power figure
that rests on them is an estimate.

============================== =============== ============= =========== =============================================
Instance                       Macro           Size (um)     Clock       Contents
============================== =============== ============= =========== =============================================
``u_delay_line.u_ram``         fakeram_256x64  16.72 x 42.0  clk_half    Two 24-bit wideband samples per word
``u_lane[n].u_buffer``         fakeram_256x128 16.72 x 84.0  clk_half    Four 32-bit baseband samples per word
``u_fft_engine.u_store[0..3]`` fakeram_256x64  16.72 x 42.0  clk_core    Two complex points per word, banks A and B
============================== =============== ============= =========== =============================================

The SRAM wrappers return read data in the cycle after a read. The data is valid only in that cycle, so it is
captured then. A write cycle returns the old word of its address.

The delay line is accessed at most once per clk_half cycle, on a four-cycle schedule of read, idle, write and
idle. It reads the oldest word and then writes the newest at the same address. Its output is zero until 512
samples have been written after the core reset.

A burst buffer holds 1,024 samples. Sample i is in word i/4 at position j = i mod 4, with I in bits
[32j+31:32j+16] and Q in bits [32j+15:32j]. The buffer has one port. It is written during the capture, then read
by the engine at one word per clk_half cycle, then read by the classifier at no more than one word per clk_quarter
cycle. Its read data is launched by clk_half and captured by clk_core or clk_quarter registers, as synchronous
crossings (section 4.1).

4 Clocks
========

The clocks are listed below. Setup uncertainty is 3% of each period and hold uncertainty is 8 ps.

=========== ================================ ============ ================================================ ==================
Clock       Source                           Period (ns)  Registers                                        Setup uncertainty
                                                                                                           (ps)
=========== ================================ ============ ================================================ ==================
clk_core    Port ``clk_core``, west          1.000        Ports, DDC, lane control, allocator, engine,     30
                                                          report link
clk_half    Divide-by-2 of clk_core          2.000        Delay line, burst buffers                        60
clk_quarter Divide-by-4 of clk_core          4.000        Channelizer, detector, monitor, bin stream,      120
                                                          classifier
hclk        Port ``hclk``, north             5.000        AHB slave, register file                         150
scan_clk    Port ``scan_clk``, north         10.000       Every flop, shift mode only                      300
=========== ================================ ============ ================================================ ==================

The divider is a flop ``half`` that toggles every clk_core cycle and a flop ``quarter`` that toggles on the edges
where ``half`` was 0, so both divided clocks rise on the same clk_core edges. Each divided clock is generated at
its divider flop and defined on the clock buffer that follows it. Every clock passes one scan multiplexer
selected by ``scan_mode``.

``core_phase[1:0]`` is a clk_core count taken from the divider flops. It is 0 in the clk_core cycle that begins at
a clk_quarter rising edge, then 1, 2 and 3. clk_half rises at the start of phases 0 and 2.

4.1 Crossings among clk_core, clk_half and clk_quarter
------------------------------------------------------

The three synchronous clocks are timed together, and no path among them is cut, grouped or given a multicycle.
Static timing checks every pair of edges, so a path that involves clk_core has one clk_core period and a path
between clk_half and clk_quarter has one clk_half period. The enables below make each crossing take the intended
value once.

================================ ================================ =========================================================
Launch                           Capture                          Rule
================================ ================================ =========================================================
clk_quarter                      clk_core                         Captured with enable ``core_phase == 0``, at the first
                                                                  clk_core edge after the clk_quarter edge
clk_half                         clk_core                         Captured with enable ``core_phase[0] == 0``
clk_core                         clk_quarter                      Written with enable ``core_phase == 2`` and held, so
                                                                  the value is stable through phase 3
clk_core                         clk_half                         Written with enable ``core_phase[0] == 0`` and held
clk_half                         clk_quarter                      Taken at the next clk_quarter edge. A value launched
                                                                  at phase 0 is held through phase 2.
clk_quarter                      clk_half                         Taken at the clk_half edge of phase 2, one clk_half
                                                                  cycle after the launch
================================ ================================ =========================================================

4.2 Crossings to hclk
---------------------

hclk is asynchronous to the other clocks. Its crossings are the only ones that pass synchronizers, and each of
them moves bundled data that is held stable from before its request until after its acknowledge. Only the request
and the acknowledge are synchronized, each through two stages. The data paths are bounded by a maximum delay
shorter than the two destination cycles of the synchronizer and have no hold check, with the reason written
beside the constraint.

=========================== ================== =========================================================================
Crossing                    Direction          Use
=========================== ================== =========================================================================
Configuration shadow        hclk to clk_core   Full reload after every register write and after the end of either reset
Counters and STATUS         clk_core to hclk   Periodic snapshot
``rst_core_n``              pin to clk_core    Two-stage reset synchronizer in ``clkgen``
=========================== ================== =========================================================================

One round trip of a handshake, from the hclk edge that launches a request to the hclk edge that acts on its
acknowledge, takes at most four hclk cycles (20 ns). The core side takes at most 4 ns (two synchronizer stages,
one cycle of sampling uncertainty and the acknowledge register), so the acknowledge is ready before the first
hclk edge after the request. That edge, or the next one with sampling uncertainty, takes it into the first stage,
and the second stage and the acting register take one hclk cycle each.

5 Resets
========

Every reset action is synchronous, because ASAP7 scan flops have no asynchronous reset. Every register that
controls behaviour is reset. Wide data registers without reset are qualified by a valid bit that is reset.

5.1 Sequence
------------

``rst_core_n`` is asynchronous to the block and resets the clk_core, clk_half and clk_quarter domains together.

1. The pin is synchronized by two stages in clk_core.
2. In the first two cycles of the synchronized reset the divider is cleared. The divider then runs for the rest
   of the reset, so the divided domains see their synchronous resets on live clocks.
3. The domain resets ``rst_core``, ``rst_half`` and ``rst_quarter`` stay asserted while the synchronized reset is
   asserted and for at least eight clk_quarter cycles after the divider restarts. They are released together, on
   a clk_core edge where clk_half and clk_quarter rise.
4. The first fe_valid sample after the release is sample 0 of frame 0, and a full shadow reload follows.

``hresetn`` follows AHB-Lite, which releases it synchronously to hclk. It is used directly as the synchronous
reset of the hclk domain and is timed as an AHB input. No synchronizer is placed on it, so the master's first
transfer after the release meets a slave that is out of reset.

5.2 Minimum Lengths
-------------------

Each reset must be held for the length below. The reasons refer to the handshake round trip of section 4.2.

============== ================================ ===================================================================
Reset          Minimum                          Reason it is long enough
============== ================================ ===================================================================
``rst_core_n`` 8 clk_core cycles low            Two synchronizer stages, one cycle of sampling uncertainty and the
                                                two divider-clear cycles need five. The stretcher then holds the
                                                domain resets for at least 34 clk_core cycles, which are 16 clk_half
                                                and 8 clk_quarter edges on running clocks. One edge clears every
                                                control register, and registers without reset are qualified by
                                                reset valid bits, so every pipeline is cleared. The 34 ns also
                                                exceed one round trip (20 ns), so a request or acknowledge that
                                                either side launched before the assertion has arrived, and has
                                                been discarded, before the release. They also exceed the three
                                                hclk cycles (15 ns) in which the hclk side sees the core reset
                                                through its synchronizer and holds back the reload.
``hresetn``    4 hclk cycles low                One hclk edge clears the AHB slave and the register file. Four
                                                cycles (20 ns) equal one round trip, so an acknowledge that the
                                                core launched before the assertion reaches hclk inside the reset
                                                and cannot complete the reload that follows the release.
============== ================================ ===================================================================

5.3 Reset of One Domain Alone
-----------------------------

Either reset can be asserted while the other side runs. The table gives the effect on each side. The outcomes at
the ports are listed in the Auriga-UBD Interface, section 3.

============== ======================================================== =============================================
Reset          Own side                                                 Other side
============== ======================================================== =============================================
``rst_core_n`` Captures, the engine, the classifier, the report queue,  The register file keeps its values and the
               the counters and the frame count are cleared. The delay  AHB port keeps working. Writes land, and no
               line restarts empty.                                     reload starts until the core has left reset.
                                                                        Counter and STATUS reads return the last
                                                                        snapshot until the first one after the
                                                                        release. A full reload follows the
                                                                        release.
``hresetn``    The register file returns to its defaults. A full        The core follows the defaults once the reload
               reload follows the release.                              is acknowledged, so no new start is raised.
                                                                        Captures in progress finish with their
                                                                        frozen copies and are reported. Counters
                                                                        keep counting.
============== ======================================================== =============================================

6 Modes
=======

The block has two modes, set by static pins.

====== ============== =========== ==========================================================================
Mode   ``scan_mode``  ``scan_en`` Clocks
====== ============== =========== ==========================================================================
func   0              0           clk_core with its divided clocks, and hclk
shift  1              1           scan_clk drives every flop through the scan multiplexers and the clock
                                  gates' test enables
====== ============== =========== ==========================================================================

Scan flops are swapped in and stitched after synthesis into sixteen chains, from ``scan_in[15:0]`` to
``scan_out[15:0]``. The RTL ties ``scan_out`` low. Each chain stays in one functional clock domain or has a
lockup latch where it leaves one, and no chain ends on the first stage of a synchronizer.

7 Interfaces
============

Every data port is registered in its clock domain next to its pin. All west and east ports are on clk_core, so no
divided clock reaches a port. The bin-power stream crosses the die on clk_quarter registers and enters clk_core
only at the east port registers. The pin count of each edge is given below.

======= ========================================================================================== =====
Edge    Ports                                                                                      Pins
======= ========================================================================================== =====
West    ``clk_core``, ``rst_core_n``, ``fe_i[11:0]``, ``fe_q[11:0]``, ``fe_valid``                 27
East    ``bp_power[15:0]``, ``bp_bin[3:0]``, ``bp_occupied``, ``bp_valid``, ``rpt_data[63:0]``,    88
        ``rpt_valid``, ``rpt_ready``
North   ``hclk``, ``hresetn``, AHB-Lite slave (86), ``scan_clk``, ``scan_mode``, ``scan_en``,      123
        ``scan_in[15:0]``, ``scan_out[15:0]``
======= ========================================================================================== =====

``fe_valid`` is high one clk_core cycle in four, at a phase that is fixed after a core reset but unknown to the
block, and its alignment to clk_quarter changes with every core reset. ``fe_port`` measures the phase, and
``bin_stream`` waits up to one clk_quarter cycle so that each frame's last bin leaves a fixed number of clk_core
cycles after the frame's last sample, whatever the alignment. Port budgets and the protocol of each port are given
in the Auriga-UBD Interface, section 2.

8 Budgets
=========

8.1 Frame Latency
-----------------

The frame latency runs from the clk_core cycle of a frame's last sample at the west port to the cycle of that
frame's last bin at the east port. It must be constant and at most 28 clk_quarter cycles. The design figure is 27,
built up as below.

=========================================================== ====================
Step                                                        clk_quarter cycles
=========================================================== ====================
West register and crossing to clk_quarter                   2
Window multiply                                             1
FFT, of which 15 are the delay feedback structure's own     20
Bin power                                                   1
Detector, pipeline to the east edge, crossing, port         2
Alignment to the fixed clk_core cycle                       1
Total                                                       27
=========================================================== ====================

8.2 Start to Capture
--------------------

A lane stores delayed frames from Fs - 24 on, where Fs is the frame of the start event. The delay line's 32 frames
therefore leave 8 frames between frame Fs entering the block and delayed frame Fs - 24 leaving the delay line.
After the frame's own 64 cycles, the channelizer, the monitor, the event crossing, the allocator and the slot clear
must fit in the remaining 7 frames (448 clk_core cycles).

8.3 Channel Filter
------------------

Each lane needs one filtered I and Q sample per frame of 64 clk_core cycles. A symmetric 63-tap set has 32 distinct
coefficients, so three lanes need 3 x 2 x 32 = 192 multiplications per frame. Three multipliers are then fully
used and four leave a quarter free. Without folding, the 378 multiplications would exceed the 256 that four
multipliers give, so the filter must use the symmetry of its coefficients.

8.4 Engine
----------

The engine must finish a burst within 4,096 clk_core cycles, sustained. Its steps take the cycles below.

=============================================================================== =================
Step                                                                            clk_core cycles
=============================================================================== =================
Load 256 buffer words, one each clk_half cycle, as mean-free squared envelope    512
Nine passes of 256 butterflies, each drained (at most 9 cycles)                  2,385
Real split to 1,024 bins with peak search, drained                               265
CORDIC phase and hand-off                                                        64
Total, before the mean division                                                 3,226
=============================================================================== =================

The remaining 870 cycles must hold the mean division and any wait for the classifier to take the result.

8.5 Classifier
--------------

The classifier must take less than 1,024 clk_quarter cycles a burst to keep up with the engine. Reading a full
buffer at one word per clk_quarter cycle takes 256 of them. A capture holds at most 336 symbols (5.12 Msym/s over
1,024 samples at 15.625 MS/s). The interpolation, the cumulants, the decision and the report must fit in the other
767 cycles.

.. admonition:: To be completed from the RTL

   The classifier's cycle count per step.

9 Floorplan and Power Grid
==========================

9.1 Outline
-----------

The core is a rectangle of about 1.7:1, wider from west to east, sized for 54% starting utilization.
Utilization is the standard-cell area of the synthesized netlist, scan flops included, over the placeable area,
which is the core less the macros, their halos and the blocked pin channels. The core area is therefore the cell
area divided by 0.54, plus the macros, halos and channels. The planned figures give the outline below, an
estimate until the first synthesis. The outline is recomputed by the same formula from that synthesis and fixed at
RTL freeze.

=============================================================== ==================
Item                                                            Area (um\ :sup:`2`)
=============================================================== ==================
Standard cells, planned                                         8,000
Placeable area at 54%                                           14,815
Five 256x64 macros at 702.24 and three 256x128 at 1,404.48      7,725
Halos and pin channels                                          about 4,000
Core                                                            about 26,540
=============================================================== ==================

At 1.7:1 this gives 212.4 x 124.9 um, taken as 212 x 125 um.

9.2 Placement
-------------

Macros are placed by a script that finds them by query, in data-flow order from west to east, flush with a core
edge, with their pins facing the logic that drives their address. The regions are listed below.

=================== =========================================================================================
Region (x, um)      Contents
=================== =========================================================================================
0 to 40             ``fe_port``, ``clkgen`` near the west clock pin, ``channelizer``, ``detector``,
                    ``channel_monitor``
40 to 65            Delay line against the south edge with pins facing east to the DDC, ``ahb_regs`` above it
65 to 150           ``ddc``, ``lane_allocator`` and lane control in the southern band, three burst buffers
                    against the north edge with 8 um pin channels
150 to 195          ``fft_engine`` with its four stores as a 2 x 2 block against the south edge, pins facing a
                    shared channel
175 to 212          ``classifier`` above the stores, ``report_link`` and ``bin_stream`` port registers at the
                    east edge
=================== =========================================================================================

The three burst buffers with their channels take 3 x (16.72 + 8) = 74.2 um of the 85 um band. The 84 um
buffers and the 84 um store block leave a 41 um band for the logic beside them. The AHB and scan pins sit on the
north edge between x = 30 and 70 um, above the AHB slave, which puts 123 pins in 40 um. No pin faces the burst
buffers. Soft blockages keep logic out of the channels between macros.

9.3 Power Grid and IR Drop
--------------------------

The grid uses M1 and M2 rails, M5 and M6 straps and macro grids on M4 and M5, with the supply pins on the top
straps for the chip grid. Signals are routed on M1 to M7. Static IR drop must stay within 3% on each rail. The
block is one level, so the whole 3% is its own, measured from its supply pins. The macros are counted as active
at the powers below.

================== ======= ================ ==============
Macro              Count   Power each (mW)  Total (mW)
================== ======= ================ ==============
fakeram_256x64     5       1.5              7.5
fakeram_256x128    2       2.5              5.0
Total                                       12.5
================== ======= ================ ==============

The cells' share comes from the activity of the workload run. SLVT cells are at most 35% of all cells.

10 Clock Tree
=============

clk_core enters at the west pin, next to ``clkgen``. The divider stage (flop, multiplexer and buffer) is
estimated at 120 to 200 ps at SS, which is more than the 70 ps between the two insertion limits. An 80 ps skew in
each domain would also allow 150 ps between a late clk_quarter register and an early clk_core register. The three
synchronous clocks are therefore balanced as one group. Every sink of clk_core, clk_half and clk_quarter, SRAM
clock pins included, arrives within one 80 ps window, and the clk_core path to that window has a matched stage of
the same cell kinds as the divided paths. The targets below hold at SS and FF.

============================================================================ ==========
Figure                                                                       Target (ps)
============================================================================ ==========
Window for all sinks of clk_core, clk_half and clk_quarter                   80
Insertion delay, clk_core                                                    350
Insertion delay, clk_half and clk_quarter, divider included                  420
clk_core port registers, west and east, from their mean arrival              25
============================================================================ ==========

The window bounds the skew within each domain and the arrival difference of every register pair between the
three clocks. It also bounds hold repair at FF, where the divided trees run late, to 80 ps plus the 8 ps hold
uncertainty on a crossing path. The west and east port registers are 212 um apart, and the 25 ps target keeps
them inside the sign-off window for port registers with margin.

11 Sign-off Names and Measurements
==================================

The names below are fixed, because the sign-off limits use them.

=============================== ==========================================================
Item                            Name
=============================== ==========================================================
Level and top module            ``auriga_ubd``
Modes                           ``func``, ``shift``
SDC clock names                 ``clk_core``, ``clk_half``, ``clk_quarter``, ``hclk``, ``scan_clk``
Sizing parameter                ``LANES``, default 2
Bench workload run              ``+test=workload``
=============================== ==========================================================

The corners are SS for setup and hold, and TT and FF for hold, with 5% OCV. The testbench prints two figures.
``FIGURE burst_cycles N`` comes from the workload run, where N is the longest interval in clk_core cycles between
consecutive report transfers while further captured bursts wait for the engine and ``rpt_ready`` is high.
``FIGURE frame_latency N`` comes from every run that streams frames, with N in clk_quarter cycles, and a run fails
if any frame differs from 27. The runs cover all four alignments of ``fe_valid`` and a core reset in mid-stream.

The project's own scripts measure utilization, skew, insertion delay and the cross-clock window, the SLVT share,
the engine's read-to-write-back latency on the netlist, the scan shift through every chain, and the four-state
reset check. No synthesis, bench or layout run has yet been made for this revision. Results are entered in the
run table as they are made.
