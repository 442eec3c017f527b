Aberaeron-TFA plan
==================

Aberaeron-TFA is the swept-sine tracking-filter analyzer of a test instrument's acquisition ASIC. It drives a shaker or servo
with a stepped sine, demodulates 16 response channels against the drive's fundamental and harmonics 2 to 4, waits at each
frequency until the estimates settle, and sends the complex transfer function of every channel against a reference channel to
the host. It is one flat hard macro in IHP SG13G2, with the core clock ``clk`` at 137.5 MHz (7.2727 ns) and the configuration
clock ``cfg_clk`` at 50 MHz. Ports and registers are in ``doc/interface.rst``. Release 1.3 is the 160 MHz speed grade,
with ``clk`` at 6.25 ns and every other figure of this plan unchanged (``doc/speed_grade.rst``).

Data flow
---------

Sample beats enter at the west edge. The input stage registers them, checks each channel against its abort limit, and writes the
frame store. The sine source keeps the phase accumulator, which advances at every frame arrival and gives the drive sample, and it
computes the eight reference values of each stored frame from the phase stored with it. The frame controller runs the lanes
whenever a frame and its references are ready and the dwell controller has room. Each lane multiplies its channel's samples by
the broadcast references, runs two first-order lowpass sections per harmonic and component, and keeps the filter states in its
state SRAM. The dwell controller watches the section-2 outputs, decides each point, and hands a snapshot of the fundamental
estimates to the transfer-function unit, which forms one record per channel through a shared sequential divider. The compressor
uses the same divider once per point to set the next drive gain. Records leave at the east edge, beside the drive output.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - region
     - function
   * - input stage
     - ``tfa_input``
     - west
     - beat register, slot check, double-buffered frame store with per-slot release, overrun count
   * - abort detect
     - ``tfa_abort``
     - west to east
     - limit compare on every beat, fixed six-stage pipeline to the drive output
   * - frame controller
     - ``tfa_frame_ctrl``
     - centre
     - ``lane_en``, lane step counter, state clear after reset
   * - sine source
     - ``tfa_sine``
     - centre
     - phase accumulator, drive sine, reference generator, broadcast operand register, quarter-wave table port
   * - sweep sequencer
     - ``tfa_sweep``
     - centre
     - sweep table, current point, point changes, frame tags
   * - lane (``LANES`` copies)
     - ``tfa_lane``
     - lane bands
     - state SRAM, one pipelined multiplier, mixer and two sections per harmonic and component
   * - lane multiplier
     - ``tfa_mul``
     - lane bands
     - 50 x 18 signed, three register stages
   * - dwell controller
     - ``tfa_dwell``
     - east
     - convergence and harmonic tests, point decision, current and snapshot estimate sets
   * - transfer function
     - ``tfa_xfer``
     - east
     - conjugate products, normalization, shared exponent, record formatting
   * - divider
     - ``tfa_div``
     - east
     - shared sequential divider with round-to-nearest-even quotient
   * - compressor
     - ``tfa_comp``
     - east
     - next drive gain per point
   * - drive output
     - ``tfa_drive``
     - east
     - gain multiply, ramp step register, abort select, ``drv_*`` registers
   * - result stream
     - ``tfa_results``
     - east
     - record FIFO, ``res_*`` output register driven by ``res_ready``
   * - registers
     - ``tfa_regs``, ``tfa_reg_port``
     - north centre
     - core register file and table port; ``cfg_clk`` handshake side
   * - wrappers
     - ``tfa_sram_256x32``, ``tfa_sram_256x48``, ``tfa_sram_64x64``, ``tfa_clock_gate``, ``tfa_sync``, ``tfa_reset_sync``
     -
     - SRAM macros, ``sg13g2_slgcp_1`` clock gates, two-flop synchronizers, reset synchronizers

Number formats and arithmetic
-----------------------------

``rne(v, n)`` is ``v / 2^n`` rounded to the nearest integer, ties to the even integer, for any signed ``v``. ``sat(v, w)`` clamps
``v`` to the signed ``w``-bit range. Shifts ``>>`` on signed values are arithmetic (floor).

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample ``x``
     - 24-bit signed, Q1.23
   * - reference value
     - 18-bit signed, Q1.17, always within -0x1FFFF to +0x1FFFF
   * - coefficient ``a``
     - 17-bit unsigned, Q0.17, zero-extended into the signed 18-bit multiplier operand
   * - filter state
     - 49-bit signed, Q1.48 (the Q1.31 state of a 32-bit design plus 17 fraction bits)
   * - phase, frequency word
     - 30-bit unsigned, one turn is 2^30
   * - drive gain
     - 16-bit unsigned, Q0.16
   * - drive sample
     - 24-bit signed, Q1.23

Sine. For a 30-bit phase ``p``: the quadrant is ``q = p[29:28]`` and ``m = p[27:0]``, complemented bit by bit when ``q[0]`` is 1.
The index is ``i = m[27:20]`` and the fraction ``f = m[19:10]``. With the table entry's sample ``v`` and difference ``d``,
``t = min(v + rne(d * f, 10), 0x1FFFF)``, and ``sine(p) = -t`` when ``q[1]`` is 1, else ``t``. The saturation keeps a
full-scale entry plus its difference from reaching 0x20000, which would read as -1.0.

Drive sample at an arrival with phase ``P`` and gain ``G``: ``rne(sine(P) * G, 10)``, which always fits 24 bits. The phase then
becomes ``P + F`` modulo 2^30, with ``F`` the current point's frequency word. The phase, ``F`` and the coefficient that
frames carry are 0 after a core reset.

References of a frame with stored phase ``P``, for harmonic ``h`` = 1 to 4 and ``ph = h * P`` modulo 2^30:
``ref[2(h-1)] = sine(ph + 2^28)`` (cosine) and ``ref[2(h-1)+1] = -sine(ph)``. The index ``j`` = 0 to 7 of a reference is also the
index of the filter pair that it feeds: ``j = 2(h-1) + c``, with ``c`` = 0 for the I component and 1 for Q.

Lane arithmetic for channel sample ``x`` and frame coefficient ``a``, for each ``j``:

- mix: ``m[j] = rne((x * 2^25) * ref[j], 17)``, which is exact and equals ``x * ref[j] * 2^8`` in Q1.48.
- section 1: ``s1[j] = sat(s1[j] + rne((m[j] - s1[j]) * a, 17), 49)``.
- section 2: ``s2[j] = sat(s2[j] + rne((s1[j] - s2[j]) * a, 17), 49)``, with the new ``s1[j]``.

The multiplier's first operand is therefore 50 bits wide (the difference of two 49-bit states, or the sample shifted left by
25), and its second 18 bits. The estimate of channel ``ch`` and harmonic ``h`` is ``Y = s2[2(h-1)] + j s2[2(h-1)+1]``, which is
half the complex amplitude of that harmonic. Every state is 0 after the clear that follows a core reset; a sweep start does not
clear them.

With 17 fraction bits, the smallest coefficient still moves the state. At coefficient 4 (about 5 Hz of bandwidth at 1.024 MS/s)
and a 60 LSB sine, the mixer output peaks at 15,360 x 2^17 state LSBs and the first update is about 61,000 LSBs, where a
32-bit state would round it to 0 and report H = 0. At coefficient 1 the smallest signal level is 1 LSB: a 1 LSB sample
against a reference of 0x1FFFF gives 33,554,176 state LSBs at the mixer and a first update of 256 LSBs. The second section
moves once the first has passed 2^16 LSBs, which takes a 1 LSB sine several hundred frames.

Lane schedule
-------------

Lane ``l`` processes channels ``l``, ``l + LANES``, ``l + 2 LANES`` and so on, one channel per window of 32 steps; a frame takes
``W = ceil(16 / LANES)`` windows, ``32 W`` steps (128 at four lanes). Channels numbered 16 and above do not exist, and their
windows run with their results unused. The step counter ``u`` (0 to ``32W - 1``) advances in every cycle with ``lane_en`` high.

Within the window of channel slot ``w`` (steps ``32w`` to ``32w + 31``), each event happens at ``x = u - 32w`` below. The
windows overlap by nine steps, and the events of the last window that fall past 127 happen in the first steps of the next
frame. A product issued at step ``t`` has its operands registered at the end of ``t``, passes three multiplier stages and the
round, add and saturate stage, and its result is in the lane's result register during step ``t + 5``.

.. list-table::
   :header-rows: 1

   * - ``j``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - mix issue
     - 0
     - 2
     - 4
     - 8
     - 12
     - 16
     - 20
     - 24
   * - section-1 read
     - 3
     - 5
     - 7
     - 11
     - 15
     - 19
     - 23
     - 27
   * - section-1 issue
     - 5
     - 7
     - 9
     - 13
     - 17
     - 21
     - 25
     - 29
   * - section-1 write
     - 10
     - 12
     - 14
     - 18
     - 22
     - 26
     - 30
     - 34
   * - section-2 read
     - 9
     - 13
     - 17
     - 21
     - 25
     - 29
     - 31
     - 33
   * - section-2 issue
     - 11
     - 15
     - 19
     - 23
     - 27
     - 31
     - 33
     - 35
   * - section-2 write, estimate out
     - 16
     - 20
     - 24
     - 28
     - 32
     - 36
     - 38
     - 40

Every product slot and every SRAM slot is used once per 32 steps: mixes on 8 of the 16 even steps, section updates on all odd
steps, reads on all odd steps and writes on all even steps. A read at step ``t`` has its data in the read register in step
``t + 2``, exactly when the section that uses it issues; the mix result arrives in the result register exactly at its section-1
issue, and each section-1 result is held in a small register file for 1 to 5 steps until its section-2 issue. The SRAM word
address is ``{window, section, j}``, so one lane uses ``16 W`` words: 64 at four lanes, one 64x64 macro.

The broadcast operand for an issue at step ``u`` is on the operand bus during that step: ``ref[j]`` of the current frame for
a mix, the coefficient for a section update. Section issues at ``x`` = 33 and 35 of the last window fall at steps 1 and 3 of
the next frame and use the previous frame's coefficient. Each lane registers the bus on entry.

Frame store and frame tags
--------------------------

The frame store holds two frames of four 96-bit slots. A frame is written into buffer ``wr`` and read by the lanes from buffer
``rd``. Each slot has a full flag: a beat sets it, and the lanes clear it in the step after the last mix that reads it
(``x`` = 25 of the last window that uses one of its channels; step 121 at four lanes for slot 3). Where two slots end in
the same window (slots 1 and 2 at six lanes), the later slot is released one step after the earlier, at step 58. A beat
that finds its slot full is an overrun. A beat in the cycle of its slot's release may find the slot full or free. With the
per-slot release the next frame can start arriving while the lanes finish the current one.

Each kept frame carries, beside its samples: the phase at its arrival, the coefficient of the point in effect at its arrival,
the point generation (a 4-bit count of point changes, which tells frames of the current point from earlier ones), and its
arrival number modulo 16. At the arrival the sine source computes the frame's eight references into the reference set of the
frame's buffer, 15 cycles after the arrival pulse. The lanes start a frame at step 0 once its four slots are full, it has
arrived, and its references are ready. At one frame every 128 cycles (96 at six lanes) the lanes start each frame 18 cycles
after its arrival pulse, 20 cycles after its slot-3 beat at the pins, and never wait.

Frame controller
----------------

``lane_en`` is one register, computed from two registered inputs: ``frame_ready`` (the lanes are inside a frame, or the next
frame is ready at step 0) and ``result_space`` from the dwell controller. It drives the lanes' clock gates, the state SRAMs'
``A_MEN``, ``A_REN`` and ``A_WEN``, the step counter and the broadcast operand register, each through one gate level. When
``lane_en`` is low, every lane register, the step counter and the operand register hold, so a stall at any step resumes
exactly where it stopped. The phase accumulator and the drive are not under ``lane_en``.

After a core reset, the frame controller writes zero to the ``16 W`` words of every state SRAM that the lanes use (64 cycles
at four lanes, 48 at six) before the lanes first run.

Dwell controller
----------------

The lanes hand every section-2 result to the dwell controller, tagged with window, ``j`` and the frame's generation. For each
channel, the fundamental pair ``(I, Q) = (s2[0], s2[1])`` is reduced as it arrives: ``r`` is the smallest shift from 0 to 17
for which both ``I >> r`` and ``Q >> r`` fit 32 signed bits, and the reduced pair is ``(I >> r, Q >> r, r)``. The current set
holds the reduced pairs of the frame being streamed. The control channel's harmonics 2 to 4 are kept too, as ``X >> 17``.
The control channel is taken from ``CHANNELS`` once per frame, at the frame's first estimate, and that one channel gives
both the frame's harmonic test and the pair that the compressor uses at its decision. A ``CHANNELS`` write while the
estimates stream therefore cannot pair the fundamental of one channel with the harmonics of another.

A point's frames are the processed frames with its generation. ``k`` counts them, from 1. The tests run at the end of a frame's
stream when ``k >= DWELL_SETTLE`` and ``(k - DWELL_SETTLE)`` is a multiple of ``DWELL_SPACING``:

- convergence: every channel's ``I >> 17`` and ``Q >> 17`` differ by at most ``CONV_TOL`` from the values saved at the previous
  test. The first test (``k = DWELL_SETTLE``) has nothing to compare and fails. Each test saves the current values.
- harmonics: with ``mag(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 2) + (min(|a|, |b|) >> 3)`` on the control channel's
  ``X >> 17`` values, ``mag(h) * 4096 <= HARM_LIMIT_h * mag(1)`` for ``h`` = 2, 3 and 4.

A point is captured valid at the first test where both hold. It ends unconverged (``VALID`` = 0, ``TIMEOUT`` = 1) at the end of
its frame whose arrival number is ``DWELL_MAX - 1`` counted from the point's first arrival (0), or of the first later processed
frame of the point if that one was dropped. A valid capture in the same frame wins. Each frame carries the ``DWELL_MAX``
in force at its arrival, so if ``DWELL_MAX`` is lowered below the point's arrival count, the point ends at the first of
its processed frames that arrives after the write. Waiting ``DWELL_SETTLE`` frames after every
frequency and gain change, and comparing estimates ``DWELL_SPACING`` frames apart, keep a new point from passing on the previous
point's settled estimates: after a step of size D at the input, two cascaded sections move the output by only ``a^2 D`` in the
first frame, far below a useful tolerance.

At the decision, the current set is copied to the snapshot set, which the transfer-function unit reads. If the snapshot is still
in use, ``result_space`` falls, the lanes stop before the next frame's first estimate, and the copy waits for the snapshot; this
is the only case in which results stall the lanes. The next point takes effect at the second arrival after the decided frame's
arrival (interface, "Sweep control"), or, when the lanes stalled so long that the decision and the compressor end after that
arrival, at the first arrival after they end. Without stalls and with frames at least 128 cycles apart, the decision of frame
``f`` comes about 150 cycles after its arrival and the compressor ends within 64 more, so the change always falls on arrival
``f + 2``.

Transfer function
-----------------

For channel ``c`` with reduced pair ``(a, b, rY)`` and the reference channel's ``(c, d, rR)``:
``NRE = a c + b d``, ``NIM = b c - a d``, ``D = c^2 + d^2``.

- ``D = 0``: ``REF_ZERO`` = 1, ``RE = IM = 0``, ``EXP = 0``.
- ``NRE = NIM = 0``: ``RE = IM = 0``, ``EXP = 0``.
- otherwise, with ``M = max(|NRE|, |NIM|)``, ``k`` is the integer with ``2^30 D <= M 2^k < 2^31 D``;
  ``RE = rne(NRE 2^k / D)`` and ``IM = rne(NIM 2^k / D)``, each clamped to plus or minus ``2^31 - 1``, and
  ``EXP = rY - rR - k``, which always lies between -111 and 50.

The reference channel's own record is ``RE = 2^30``, ``IM = 0``, ``EXP = -30``, unless ``D = 0``.

Compressor
----------

After every decision that does not end the sweep, with the control channel's reduced pair ``(a, b, r)`` and
``mag = mag(a, b)`` as above: if ``COMP_EN`` is 0 the gain is kept; if ``mag = 0`` the next gain is ``GAIN_MAX``; otherwise it is
``min(GAIN_MAX, rne(G * COMP_TARGET * 2^24 / (mag * 2^r)))``, with ``G`` the point's gain. A sine of
amplitude ``A`` sample LSBs gives ``|Y| = A * 2^24``, so ``COMP_TARGET`` is the control channel's amplitude in sample LSBs. The division runs on the shared
divider ahead of the records and ends within 64 cycles of the decision.

Register file
-------------

The core side of the register port (``tfa_regs``) synchronizes the request level into ``clk``, makes one access per
request and holds the read data for the configuration side. The request synchronizer and the acknowledge register have
no core reset. The acknowledge is set only by an access and cleared only while the synchronized request is low, so after
a core reset it still tells a request already served from a new one. No access is made while either form of the core
reset below is asserted, nor in the first cycle after both have ended (``hold_q``). A write is acknowledged at its
access. A register read is acknowledged only after its data is held, and not if a core reset came in between, because
the registers that it reads are cleared asynchronously and a reset at the capture edge could have caught them changing.
The read is then made again after the reset (interface, "Resets"). A ``TABLE_DATA`` access is passed to the table's port
and acknowledged when the table answers. ``START`` in the same ``CONTROL`` write as ``ABORT_CLEAR`` is delayed by two
cycles (``start_clear_q``) and issued in the cycle in which the clear lowers ``drv_abort``, so that an abort that the
same write ends cannot cancel it.

Clocks and resets
-----------------

``clk`` clocks every unit except the configuration side of the register port, which runs on ``cfg_clk``. The two clocks are
unrelated. Only three kinds of signal cross between them: the request level (two-flop synchronizer into ``clk``), the
acknowledge level (two-flop synchronizer into ``cfg_clk``), and held data qualified by them (address, write data and direction
into ``clk``; read data into ``cfg_clk``). The held registers load only while the other side cannot sample them, and they
have no reset.

Each reset is asserted asynchronously and released through a reset synchronizer of its own clock. The registers that
form the table SRAMs' enables and address (the register file's table requests, index and select, each table port's busy,
done and acknowledge stages, the sine source's lookup valid and phase accumulator, the input stage's arrival and the
sequencer's word request) instead take ``rst_n`` through a two-flop synchronizer of their own as a synchronous reset
(``reset_n_clocked`` of ``u_core_reset_sync``), so that the SRAM pins change only at clock edges. An asynchronous clear
could reach an SRAM inside its setup window with a part-cleared address and write the held data into another entry.
``test_mode`` bypasses the reset synchronizers, this one included, so that the tester owns the resets. Register groups
with a common enable are clock-gated through ``tfa_clock_gate`` (``sg13g2_slgcp_1``): each lane's stages, the frame
store, the sine source's reference generator, the east units while idle and the register file. ``scan_en`` drives every
gate's test enable.

Scan
----

Every flip-flop is a scan flip-flop. The flops are swapped after the floorplan and stitched by location after global
placement into eight chains: chains 0 to 6 hold the ``clk`` domain, balanced to within 5% by length, and chain 7 holds the
``cfg_clk`` domain. No chain ends on a synchronizer's first stage. ``scan_en`` drives the scan enables and the clock gates'
test enables through a buffer tree. In ``func`` both ``scan_en`` and ``test_mode`` are 0; in ``shift`` both are 1 and both
clocks run at 25 MHz.

Hazard paths
------------

No multicycle or false path covers the three paths below, and each closes in one cycle at the slow corner.

- ``lane_en`` is one register at the centre. It reaches every lane's clock-gate enables, every state SRAM's ``A_MEN``,
  ``A_REN`` and ``A_WEN`` and the operand register's gate through one gate level each, over about 0.9 mm to the farthest SRAM
  pin, against the clock gates' earlier clock.
- The broadcast operand register at the sine source drives 18 bits to every lane's entry register in one cycle, through the
  channels beside the table SRAMs and over the lane bands.
- The abort path has six register stages of fixed depth from the west pins to the east pins: input, compare, reduce,
  mid-die, east and output. It has no enable and depends on no other state, so its latency is 6 cycles for every channel,
  slot and cycle. The drive output always holds the next ramp step, so the abort only switches the output mux.

Floorplan
---------

The die is a 1.5:1 rectangle, long side west-east, and the core is inset 20 um on every side for the supply ring. The core is
sized so that the synthesized standard cells, with every flop counted as its scan twin, and the macros fill 53% of it:
``core area = (standard cells + 322,294 um2) / 0.53``, ``width = sqrt(1.5 x core area)``. The macros are four state SRAMs
(784.48 x 64.36 um, 50,489 um2 each), the quarter-wave table (416.64 x 118.78 um, 49,488 um2) and the sweep table
(596.48 x 118.78 um, 70,850 um2).

::

                       north: cfg_clk, cfg_rst_n, reg_*
  +-------------------------------------+---+-------------------------------------+
  | state SRAM lane 2 (R0, pins south)  |reg| state SRAM lane 3 (R0, pins south)  |
  |        lane 2 band                    ch        lane 3 band                   |
  |               [quarter-wave table]   [sweep point table]   (pins south)       |
 W| input, abort detect    frame ctrl, sine source, sweep     dwell, xfer, comp,  |E
  | smp_*                                                      drive, results     |
  |        lane 0 band                              lane 1 band                   |
  | state SRAM lane 0 (MX, pins north)  |   | state SRAM lane 1 (MX, pins north)  |
  +-------------------------------------+---+-------------------------------------+
                       south: clk, rst_n, scan_*, test_mode

Two state SRAMs side by side take 1,569 um, and the channel between them carries the north and south pins, so the core must be
at least 1,610 um wide. At 1.5:1 that is 1,728,000 um2 of core, which at 53% needs 594,000 um2 of standard cells beside the
macros. Below that area each edge holds one state SRAM and one table (lane 0 and the quarter-wave table south, lane 2 and the
sweep table north), and lanes 1 and 3 stand back to back across the spine's east half. Each macro has a 10 um halo, with soft
blockages over macro channels narrower than 30 um.

Signals use Metal1 to Metal5. The power grid has Metal1 rails, Metal5 straps that also cross the SRAMs' Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``), and TopMetal1 straps that carry the block's supply pins. TopMetal2 is left to the chip.
The static IR drop must stay within 3% per rail.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - clock
     - 7.2727 ns (release 1.3: 6.25 ns) at the slow corner (1.08 V, 125 C), 5% OCV, 220 ps setup and 50 ps hold
       uncertainty
   * - placed timing
     - within 5% of the period before routing (WNS no worse than -0.36 ns; -0.31 ns at 6.25 ns in release 1.3)
   * - skew
     - 0.6 ns over the ``clk`` domain, SRAM and clock-gate clock pins included
   * - SRAM read
     - clock-to-output 5.2 to 5.45 ns at the slow corner, leaving about 1 ns with the macro clock pins balanced like registers
   * - abort latency
     - 6 cycles, fixed (limit 8)
   * - throughput
     - one frame every 128 cycles at four lanes
