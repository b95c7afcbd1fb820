====================
Auriga-UBD Interface
====================

1 Overview
==========

Auriga-UBD takes a 250 MS/s complex wideband stream at its west edge. At its east edge it sends the power of
every FFT bin of every frame, and a 64-bit report for every burst that it captures and confirms. It is configured
and observed through a 32-bit AHB-Lite slave at its north edge. This document gives what is seen at these ports
for the default build, with LANES = 2 and eight channels. The design behind them is described in the Auriga-UBD
Specification.

Every value at the ports is specified exactly, with two exceptions. The cycle in which a lane is released,
unconfirmed or by its report, is not specified, so a start within a few frames of a release may or may not get
that lane (section 6.4). Values that rest on the NCO table, the monitor's cosine and sine entries, the
channel-filter taps and the engine's twiddles follow from the Auriga-UBD Specification only to the tolerance of
its description, because those tables are described there but not listed.

2 Ports
=======

Budgets count from the mean clock arrival at the port registers. An input budget is the latest arrival after
the clock edge, and an output budget is the delay outside the block. The minimum of both is 0. Inputs are driven
by BUFx2_ASAP7_75t_R and clock inputs by BUFx4_ASAP7_75t_R, and every output drives 5 fF. Clock periods and reset
lengths are given in the Auriga-UBD Specification, sections 4 and 5.

The west ports are listed below.

================= ===== ===== ========== ============ ===================================================
Port              Dir   Bits  Clock      Budget (ns)  Function
================= ===== ===== ========== ============ ===================================================
``clk_core``      in    1                             Core clock
``rst_core_n``    in    1                             Core reset, active low, asynchronous
``fe_i``          in    12    clk_core   0.45         In-phase sample, two's complement
``fe_q``          in    12    clk_core   0.45         Quadrature sample, two's complement
``fe_valid``      in    1     clk_core   0.45         Sample strobe
================= ===== ===== ========== ============ ===================================================

The east ports are listed below.

================= ===== ===== ========== ============ ===================================================
Port              Dir   Bits  Clock      Budget (ns)  Function
================= ===== ===== ========== ============ ===================================================
``bp_power``      out   16    clk_core   0.50         Bin power
``bp_bin``        out   4     clk_core   0.50         Bin index
``bp_occupied``   out   1     clk_core   0.50         Bin occupancy flag
``bp_valid``      out   1     clk_core   0.50         Bin strobe
``rpt_data``      out   64    clk_core   0.55         Report word
``rpt_valid``     out   1     clk_core   0.55         Report offered
``rpt_ready``     in    1     clk_core   0.50         Report accepted by the consumer
================= ===== ===== ========== ============ ===================================================

The north ports are listed below. The scan ports are used in shift mode only. In functional mode ``scan_mode``
and ``scan_en`` are 0.

================= ===== ===== ========== ============ ===================================================
Port              Dir   Bits  Clock      Budget (ns)  Function
================= ===== ===== ========== ============ ===================================================
``hclk``          in    1                             AHB clock
``hresetn``       in    1     hclk       2.0          AHB reset, active low, synchronous to hclk
``hsel``          in    1     hclk       2.0          AHB-Lite slave select
``haddr``         in    12    hclk       2.0          Byte address
``htrans``        in    2     hclk       2.0          Transfer type
``hwrite``        in    1     hclk       2.0          Write
``hsize``         in    3     hclk       2.0          Transfer size, 0 to 2
``hwdata``        in    32    hclk       2.0          Write data
``hready``        in    1     hclk       2.0          Bus ready
``hreadyout``     out   1     hclk       2.25         Slave ready
``hresp``         out   1     hclk       2.25         Response, always OKAY (0)
``hrdata``        out   32    hclk       2.25         Read data
``scan_clk``      in    1                             Scan clock
``scan_mode``     in    1                             Test clocking, 1 in shift mode
``scan_en``       in    1                             Scan shift enable, 1 in shift mode
``scan_in``       in    16    scan_clk   4.0          Chain inputs
``scan_out``      out   16    scan_clk   4.0          Chain outputs
================= ===== ===== ========== ============ ===================================================

3 Resets at the Ports
=====================

No port accepts a transfer while the logic behind it is in reset. The table gives what each reset does at the
ports, whether it is asserted alone or with the other.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After the release
   * - ``rst_core_n``
     - ``fe_valid`` is ignored. ``bp_valid`` and ``rpt_valid`` are 0 from the fifth rising ``clk_core`` edge that
       samples the pin low (edge F + 4 of the Auriga-UBD Specification, section 5.1), so a bin or a report can
       still be presented at that edge, and a report taken there or earlier is complete. A report that was offered
       and not taken is withdrawn, and the queued reports, the captures and the counts are lost. The AHB port
       keeps working (section 9).
     - The first ``fe_valid`` sample, even in the first cycle, is sample 0 of frame 0. Delayed samples from before
       it read as zero. Registers keep their values and are reloaded into the core. The counters start from 0.
   * - ``hresetn``
     - ``hreadyout`` is 1 and the bus is ignored.
     - A transfer in the first cycle is served. Registers read their defaults, and the core follows them once the
       reload is acknowledged. No new start is raised, and every channel in a burst raises its end event in some
       frame Fe, so a capture in progress stops at frame Fe + 8 and is reported if confirmed. The counters keep
       their counts.

``rst_core_n`` must be sampled low by at least 8 rising edges of ``clk_core``. The core leaves reset a fixed
delay after the pin rises, whatever the length of the reset. Counted from the first edge that samples it high, the
first ``fe_valid`` sample is taken D = 35 edges later, and samples offered before that edge are ignored.

The counter and STATUS[6:0] registers read an unknown value after power-up until the first snapshot, which is
taken once both resets have been released.

4 Wideband Input
================

``fe_valid`` must be high for exactly one clk_core cycle in four, at a phase that stays fixed from one core reset
to the next. The phase is free and can differ after every core reset. Each strobe carries one complex sample on
``fe_i`` and ``fe_q``. Frame k holds samples 16k to 16k + 15, counted from sample 0 after the release of the core
reset. Frame numbers are 24 bits wide and wrap.

5 Bin-Power Stream
==================

For every frame the block sends its 16 bins, one per ``bp_valid`` pulse. ``bp_valid`` is high for one clk_core
cycle per bin, and in steady state the bins come one every four clk_core cycles, so a frame's bins take 64 cycles.
The fields are listed below.

=============== ==========================================================================================
Field           Meaning
=============== ==========================================================================================
``bp_bin``      FFT bin index k. Bin k is centered at k x 15.625 MHz for k of 0 to 7 and at
                (k - 16) x 15.625 MHz for k of 8 to 15.
``bp_power``    Bin power of this frame, not smoothed, min(65,535, (re\ :sup:`2` + im\ :sup:`2`) >> 12),
                where re + j im is the 16-point DFT of the frame's samples times the Hann window of the
                Auriga-UBD Specification, section 2.1 (the window sums to 8)
``bp_occupied`` The bin's occupancy after this frame, from its smoothed power S (below)
=============== ==========================================================================================

The bins of a frame leave in the bit-reversed order below.

============== == == == == == == == == == == == == == == == ==
Position       1  2  3  4  5  6  7  8  9  10 11 12 13 14 15 16
``bp_bin``     0  8  4  12 2  10 6  14 1  9  5  13 3  11 7  15
============== == == == == == == == == == == == == == == == ==

The frame latency is exactly 108 clk_core cycles (27 clk_quarter cycles), counted from the clk_core cycle in which
``fe_valid`` carries a frame's sixteenth sample to the cycle in which ``bp_valid`` carries that frame's bin 15. It
holds for every phase of ``fe_valid`` and after every core reset.

Each bin keeps a level T, 0 after a core reset, that every frame updates with the bin's power P as
T = T - (T >> 3) + P. The smoothed power is S = T >> 3 of the updated level. A free bin becomes occupied when
S >= BIN_THRESH[15:0], and an occupied bin becomes free when S < BIN_THRESH[31:16]. Both comparisons use the
values in force when the frame's bin is computed.

6 Channels, Lanes and Captures
==============================

6.1 Channel Monitor
-------------------

Each enabled channel n is watched in the bin b = ((CH_FREQ + 2\ :sup:`19`) >> 20) mod 16, computed on the 24-bit
field modulo 2\ :sup:`24`. The channel's offset from that bin's center, o = CH_FREQ - b x 2\ :sup:`20` taken as a
signed 20-bit value, is removed by a mixer that advances o / 2\ :sup:`20` cycles per frame. Two one-pole filters
and a power average, set by the channel's width, smooth the result into a level. The filters and the rounding are
given in the Auriga-UBD Specification, section 2.1. A channel that is not in a burst raises a start event when its
level is at or above the on threshold CH_THRESH[15:0]. A channel in a burst raises an end event when its level is
below the off threshold, CH_THRESH[15:0] >> 1. Each event carries the channel and the frame Fs or Fe in which the
level was computed. Within a frame, events are raised in channel order 0 to 7.

While CTRL.enable is 0 no start event is raised. End events are still raised for channels that had started. A
channel whose CH_CTRL.enable is 0 raises no start, and a channel that is disabled during its burst raises its end
event in the first frame computed with the new setting. The filters and the average run for every channel,
enabled or not. A change of CH_FREQ or width keeps their state, and a burst then ends on its level.

6.2 Lane Allocation
-------------------

A start event for channel c takes the lowest-numbered free lane. The lane copies the channel's frequency
(CH_FREQ), width (CH_CTRL[2:1]) and confirm threshold (CH_THRESH[31:16]) and keeps them until it is released. Each
lane given adds one to COUNT_STARTS. A start that finds no free lane adds one to COUNT_DROPPED and does nothing
else. A start is never merged into another lane's capture.

A channel is in a burst from its start event to its end event, counted in undelayed frames. A lane is busy from
its allocation to its release.

6.3 Capture
-----------

For a start in frame Fs and an end in frame Fe, the lane stores the baseband samples of delayed frames Fs - 24 to
Fe + 8 inclusive, one 16-bit I and Q sample per frame, and at most 1,024 samples. The length is therefore
min(Fe - Fs + 33, 1024). A capture that reaches 1,024 samples stops there, and the channel's end event still ends
its burst. Stored sample 0 is delayed frame Fs - 24, so stored sample 24 belongs to frame Fs.

6.4 Confirmation
----------------

Each stored sample i gives a power word e\ :sub:`i` = (I\ :sub:`i`\ :sup:`2` + Q\ :sub:`i`\ :sup:`2`) >> 15, which
is 17 bits unsigned. The sum of e\ :sub:`i` over stored samples 24 to 87, or to the end of a shorter capture, is
shifted right by 6 and compared with the lane's confirm threshold. If it is below the threshold the capture is
unconfirmed. The lane is then released as soon as the window is complete, without a report, and
COUNT_UNCONFIRMED is increased by one. Otherwise the lane waits for the engine from the end of its capture, and it
is released when the classifier writes its report into the queue (section 6.5).

The window closes with stored sample 87, delayed frame Fs + 63. That sample leaves the DDC about 66 frames after
frame Fs + 63 entered the west port, 32 for the delay line and 34 for the filters' group delay, so an unconfirmed
lane is released about 131 frames (8.4 us) after its start frame. The exact clk_core cycle is not specified, and
neither is the cycle in which a start reaches the allocator or the classifier releases a lane, relative to the
ports. A start within a few frames of a lane's release, unconfirmed or by its report, may or may not get that
lane. The testbench's cases are built so that their outputs do not depend on it.

6.5 Analysis
------------

Confirmed captures are analysed in order of capture completion, and their reports leave in that order. Captures
that end in the same frame are taken in lane order. The engine subtracts the mean of the power words,
floor(sum / length), and fills the sequence with zeros beyond the capture. For each rate that the lane's width
allows it scores the four bins within two bins of the rate's line against eight floor bins beside them, and the
peak bin is the largest line bin of the best-scoring window. The windows and the score are given in the
Auriga-UBD Specification, section 2.3. The classifier reports the rate whose window holds the peak. Code 7 is
reported only when every score is 0, with peak bin 0, timing phase 0 and constellation 0.

The classifier trims the capture to the burst and takes symbols only between the first and last 16-sample windows
whose power exceeds a quarter of the window power at the capture's mean. It decides the constellation from
normalized C42 alone (Auriga-UBD Specification, section 2.3). Fewer than 64 symbols between those windows, or a
metric below 0.25, give constellation 0. Rates of 0.64 Msym/s and below give at most 42 symbols in 1,024 samples,
so they never get a constellation. The classifier releases the lane when it writes the report into the four-entry
queue, and waits with the lane while the queue is full. The report on offer at the port is one of the four
entries and counts in the queue level.

7 Report Link
=============

7.1 Transfer
------------

A report is transferred on a clk_core edge where ``rpt_valid`` and ``rpt_ready`` are both high. Once ``rpt_valid``
is raised it stays high, and ``rpt_data`` stays stable, until the transfer. A core reset is the only exception.
Each transfer adds one to COUNT_REPORTS. The report word is laid out as below.

========== ===================== ============================================================================
Bits       Field                 Meaning
========== ===================== ============================================================================
[63:61]    channel               Channel number, 0 to 7
[60:59]    lane                  Lane that held the capture, 0 or 1
[58:56]    rate                  Rate code (table below)
[55:54]    constellation         0 undecided, 1 QPSK, 2 16-QAM, 3 64-QAM
[53:46]    timing phase          Position of the first symbol center at or after stored sample 0, in 1/256
                                 of a symbol (section 7.2)
[45:35]    length                Stored samples, 34 to 1,024
[34:11]    start frame           Fs, the frame of the start event
[10]       reserved              0
[9:0]      peak bin              Bin of the envelope peak, a line bin of the table below, or 0 with rate 7
========== ===================== ============================================================================

The rate codes are listed below. The line position of rate R is R / 15.625 MHz x 1,024 bins. N is the same
position in 1/65,536 bin, rounded to the nearest integer.

====== ================== =============== ============ ========================== ============
Code   Rate (Msym/s)      Line (bins)     Line bins    Allowed for widths (MHz)   N
====== ================== =============== ============ ========================== ============
0      0.16               10.49           9 to 12      1.6, 3.2, 6.4              687,195
1      0.32               20.97           19 to 22     1.6, 3.2, 6.4              1,374,390
2      0.64               41.94           40 to 43     1.6, 3.2, 6.4              2,748,779
3      1.28               83.89           82 to 85     1.6, 3.2, 6.4              5,497,558
4      2.56               167.77          166 to 169   3.2, 6.4                   10,995,116
5      5.12               335.54          334 to 337   6.4                        21,990,233
7      unknown
====== ================== =============== ============ ========================== ============

7.2 Timing Phase
----------------

The timing phase is an integer function of the peak bin p, its value X[p] = x + j y, the rate code c and the
length L. x and y are the 18-bit two's complement parts of the bin as the engine forms it after its nine passes
(Auriga-UBD Specification, section 2.3). A report with rate code 7 carries timing phase 0.

The angle A of X[p] is found by a vectoring CORDIC on 22-bit two's complement x and y. A is 16 bits wide, in
1/65,536 of a turn, and wraps modulo 2\ :sup:`16`. The CORDIC works in the steps below.

1. x and y are shifted left by 2 bits. For x < 0 the vector is first turned by a quarter turn. It becomes
   (y, -x) with A = 16,384 when y >= 0, and (-y, x) with A = 49,152 when y < 0. For x >= 0 it is kept, with
   A = 0.
2. Sixteen iterations follow, for i = 0 to 15. x >> i and y >> i are arithmetic shifts, which round toward
   minus infinity. For y >= 0 an iteration replaces x with x + (y >> i), y with y - (x >> i) and A with
   A + a\ :sub:`i`. For y < 0 it replaces x with x - (y >> i), y with y + (x >> i) and A with A - a\ :sub:`i`.
   Every replacement is computed from the values before the iteration.
3. A after the sixteenth iteration is the result. The 22 bits hold x and y for every 18-bit input, so they
   never wrap.

The angles a\ :sub:`i` are atan(2\ :sup:`-i`) in 1/65,536 of a turn, rounded to the nearest integer, as listed
below.

================ ====== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
i                0      1      2      3      4    5    6    7    8    9    10   11   12   13   14   15
a\ :sub:`i`      8192   4836   2555   1297   651  326  163  81   41   20   10   5    3    1    1    0
================ ====== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The line's offset from the peak bin, d = N\ :sub:`c` - 65,536 p, is signed and in 1/65,536 bin. It biases A in
proportion to P = d (L - 1), and the window's response changes sign where 2\ :sup:`26` <= \|P\| + \|d\| <
2\ :sup:`27`. The timing phase is

   t = ((floor(P / 8) - 256 A + F + 32,768) >> 16) mod 256

where F is 2\ :sup:`23`, a half turn, in that range of \|P\| + \|d\|, and 0 outside it. The right shift
rounds toward minus infinity.

8 Registers
===========

8.1 Access
----------

The slave answers every transfer with OKAY. Reads have no wait states. A write completes in its data phase,
except while a shadow reload is in flight. The write's data phase is then extended, with ``hreadyout`` low, until
the reload has been acknowledged, and the write then lands and starts a new reload. Byte and halfword writes change
only the addressed bytes. Unmapped addresses read 0 and ignore writes. Reserved bits read 0, and writes to
read-only registers are ignored.

Every write, and the end of either reset, starts a full reload of the configuration into the core. STATUS[8] is 1
while a reload is pending or in flight. The core uses the new values from the acknowledge on, and busy lanes keep
their frozen copies.

The counters and STATUS[6:0] are read from a snapshot of the core's values. The slave requests a snapshot, copies
it when the core acknowledges, and requests the next one when the acknowledge has fallen. With hclk at 200 MHz and
clk_core at 1 GHz this four-phase handshake takes a snapshot every six hclk cycles, so a value read is at most
about nine hclk cycles old. No snapshot is taken while the core is in reset, so reads return the last snapshot
from the assertion of ``rst_core_n`` until the first snapshot after the release.
The snapshot registers have no reset. The counters are 16 bits wide and are cleared by the core reset only. From
release 2.0 a counter that has reached 0xFFFF holds there, so that a host that polls slowly reads an overflow as all
ones; in release 1.x it wraps to 0. Each counts one event, as below.

=================== ==================================================================================
Counter             Event
=================== ==================================================================================
COUNT_STARTS        A start event that was given a lane
COUNT_DROPPED       A start event that found no free lane
COUNT_UNCONFIRMED   A lane released without a report because its confirmation window was low
COUNT_REPORTS       A report transferred at the east port
=================== ==================================================================================

8.2 Map
-------

The registers are listed below, with byte offsets in ``haddr[11:0]``. The channel registers repeat every 16 bytes
for n = 0 to 7, and offset 0x10C + 16n is unmapped.

=========== ===================== ====== ==============
Offset      Name                  Access Reset value
=========== ===================== ====== ==============
0x000       ID                    RO     0x55424402
0x004       CTRL                  RW     0x00000000
0x008       STATUS                RO     0x00000000
0x00C       BIN_THRESH            RW     0x02000400
0x010       COUNT_DROPPED         RO     0x00000000
0x014       COUNT_UNCONFIRMED     RO     0x00000000
0x018       COUNT_REPORTS         RO     0x00000000
0x01C       COUNT_STARTS          RO     0x00000000
0x100 + 16n CH_CTRL n             RW     0x00000000
0x104 + 16n CH_FREQ n             RW     0x00000000
0x108 + 16n CH_THRESH n           RW     0x00400100
=========== ===================== ====== ==============

STATUS[8] is 1 right after either reset, while the reload that follows it is in flight. The fields are listed
below.

================= ======== ==================== =====================================================================
Register          Bits     Field                Meaning
================= ======== ==================== =====================================================================
CTRL              [0]      enable               0 stops all start events
STATUS            [2:0]    lane busy            One bit per lane in bits 0 and 1, bit 2 reads 0
STATUS            [6:4]    queue level          Reports in the queue, the one on offer included, 0 to 4
STATUS            [8]      reload               Shadow reload in flight
BIN_THRESH        [15:0]   on                   Occupancy on threshold
BIN_THRESH        [31:16]  off                  Occupancy off threshold
COUNT_DROPPED     [15:0]   count                Starts that found no free lane
COUNT_UNCONFIRMED [15:0]   count                Captures released without a report
COUNT_REPORTS     [15:0]   count                Reports transferred at the east port
COUNT_STARTS      [15:0]   count                Starts that were given a lane
CH_CTRL n         [0]      enable               Channel watched by its monitor
CH_CTRL n         [2:1]    width                0 for 1.6 MHz, 1 for 3.2 MHz, 2 and 3 for 6.4 MHz
CH_FREQ n         [23:0]   center               f / 250 MHz x 2\ :sup:`24`, two's complement
CH_THRESH n       [15:0]   on                   Monitor on threshold, the off threshold being half of it
CH_THRESH n       [31:16]  confirm              Confirm threshold
================= ======== ==================== =====================================================================

When no lane is busy and the queue is empty, COUNT_STARTS equals the lesser of 0xFFFF and COUNT_REPORTS plus
COUNT_UNCONFIRMED, the sum taken in full. In release 1.x, whose counters wrap, COUNT_STARTS equals COUNT_REPORTS
plus COUNT_UNCONFIRMED modulo 2\ :sup:`16`.

The table below gives the values in which the releases differ, so that a driver can tell them apart by ID.

========================================= ============== ==================
Item                                      Release 1.x    Release 2.0, 2.1
========================================= ============== ==================
ID                                        0x55424401     0x55424402
Counter at 0xFFFF, after one more event   0x0000         0xFFFF
========================================= ============== ==================

9 Requests That Meet
====================

The table gives the outcome wherever two requests can meet on one address or resource, or states that their
order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AHB write while a shadow reload is in flight
     - The write waits with ``hreadyout`` low until the reload is acknowledged, then lands and starts a new
       reload. Reads are never held by a reload.
   * - AHB read pipelined directly behind a write to the same address
     - The read returns the written value, with only the addressed bytes changed for a byte or halfword write.
       The write lands at the end of its data phase, which is the read's address phase, and the read data comes
       from the updated register in the next cycle. The same holds when a reload holds the write, because the
       read's address phase waits with it. A read-only or unmapped address reads as it would without the write,
       and a STATUS read behind any write returns bit 8 as 1.
   * - AHB writes during a core reset
     - Writes land at once, and the reload that they need starts after the core has left reset. A reload that is
       in flight when the core reset begins is acknowledged within one round trip (20 ns), loaded or not, so it
       holds a write for at most that long. The reload after the release carries every register.
   * - Register write and a start of the same channel in the same frame
     - The order is free. The lane copies either the old or the new values.
   * - Register write during a capture
     - The capture keeps its frozen copy, and the write takes effect at the channel's next capture. The
       channel's monitor uses the new values from the acknowledge on, so its next end event can still end the
       capture.
   * - Start events in the same frame
     - They reach the allocator in channel order, and each takes the lowest-numbered free lane. With lanes 0 and
       1 free and starts on channels 2, 5 and 7, channel 2 gets lane 0, channel 5 gets lane 1, and channel 7 is
       dropped.
   * - Start event and a lane release in the same clk_core cycle
     - The start does not get the released lane.
   * - Start on a bin that holds several channels
     - Each channel has its own monitor, so only a channel whose own power rose gets a lane. A neighbour in the
       same bin whose monitor sees enough of the burst also gets one, and its capture is normally released as
       unconfirmed.
   * - Burst about one bin (15.625 MHz) from an enabled channel
     - The burst aliases onto the channel's monitor and can raise false starts on it. Each takes a lane, or is
       counted as dropped, and a capture is released as unconfirmed (Auriga-UBD Specification, section 12).
   * - Channel disabled during its capture, by CH_CTRL.enable or by ``hresetn``
     - The channel raises its end event in the first frame Fe computed with the new setting, so the capture stops
       at frame Fe + 8, keeps its frozen copy, and is reported if confirmed.
   * - Start that follows an end on the same channel while the first capture is still running
     - The start takes another free lane, or is counted as dropped. Both captures can hold the same delayed
       frames, and their reports leave in order of capture completion.
   * - Captures that end in the same frame
     - The engine takes them in lane order.
   * - Report queue full
     - The classifier waits with its report and keeps its lane. The engine holds its result, and confirmed
       captures wait with their lanes, so starts find fewer free lanes and are counted as dropped when none is
       free. No report is lost and the order is kept.
   * - Engine and classifier on one burst buffer
     - Never at once. The lane's state selects one user at a time, first the capture, then the engine, then the
       classifier. The engine and the classifier can work on different lanes at the same time.
   * - CTRL.enable cleared during bursts
     - No start is raised once the reload is acknowledged. End events are still raised, and the captures are
       finished and reported.
   * - Counter event and a snapshot
     - The order is free. The event is counted in that snapshot or the next.
   * - Core reset while a report is offered
     - ``rpt_valid`` falls at edge F + 4 (section 3) without a transfer, and the report is not counted. A report
       taken at that edge or earlier is complete.
