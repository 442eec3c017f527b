Aberaeron-TFA interface
=======================

This page gives everything that is seen at the ports of ``tfa_top`` and in its registers. The arithmetic behind the values is
given in the plan (``doc/plan.rst``), under "Number formats and arithmetic".

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 137.5 MHz (160 MHz in release 1.3)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - configuration clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - configuration reset, active low
   * - ``smp_data``
     - in
     - 96
     - clk
     - west
     - four 24-bit two's-complement samples, channel 4s in bits 23:0, 4s+1 in 47:24, 4s+2 in 71:48, 4s+3 in 95:72
   * - ``smp_slot``
     - in
     - 2
     - clk
     - west
     - slot tag s of the beat
   * - ``smp_valid``
     - in
     - 1
     - clk
     - west
     - beat valid; there is no backpressure
   * - ``drv_data``
     - out
     - 24
     - clk
     - east
     - drive sample, two's complement, held between ``drv_valid`` pulses
   * - ``drv_valid``
     - out
     - 1
     - clk
     - east
     - one-cycle pulse with each new drive sample
   * - ``drv_abort``
     - out
     - 1
     - clk
     - east
     - abort state, rises with the first ramp sample
   * - ``res_data``
     - out
     - 64
     - clk
     - east
     - result record beat
   * - ``res_valid``
     - out
     - 1
     - clk
     - east
     - beat valid
   * - ``res_last``
     - out
     - 1
     - clk
     - east
     - last beat of a record
   * - ``res_ready``
     - in
     - 1
     - clk
     - east
     - host ready
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - north
     - register request level
   * - ``reg_we``
     - in
     - 1
     - cfg_clk
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - cfg_clk
     - north
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - north
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - north
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - both
     - south
     - tester owns both resets, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - scan chain inputs (chains 0 to 6 in ``clk``, chain 7 in ``cfg_clk``)
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - scan chain outputs; tied low in the RTL and connected by scan insertion

Every input except ``res_ready`` is registered before any logic, and every output comes straight from a flip-flop.
``res_ready`` drives the output register's load enable and the record FIFO's read pointer directly.

Sample beats
------------

A beat is taken in every cycle in which ``smp_valid`` is high at the rising edge of ``clk``. A frame is the four beats of one
sample instant, in slot order 0, 1, 2, 3, and it arrives with its slot-3 beat. Beats may come in consecutive cycles or with any gap.
At the converters' 1.024 MS/s a frame arrives about every 134.3 cycles, and the block keeps up with one frame every 128 cycles.

The input stage expects the slots in order. A beat whose slot differs from the expected one sets ``STATUS.SLOT_ERROR``, and the
frame that it belongs to is dropped without counting an overrun. An unexpected beat, slot 0 included, belongs to the frame
being assembled, which ends at the next slot-3 beat. The expected slot then follows the beat that was received.

A beat is an overrun when its slot of the frame store is still held by the lanes. The whole frame is then dropped: later beats of
it are not stored, and on its slot-3 beat ``OVERRUN_COUNT`` counts one and ``STATUS.OVERRUN`` is set. At 0xFFFF the count
holds, and every further dropped frame still sets ``STATUS.OVERRUN``.

Every slot-3 beat is a frame arrival, whether its frame is kept or dropped. At each arrival the phase accumulator advances and one
drive sample is produced, so the drive stays phase-continuous through stalls and overruns. Frames are processed in arrival order.

Drive output
------------

Each frame arrival gives one drive sample: ``drv_data`` takes the new value and ``drv_valid`` is high for one cycle, 10 cycles
after the cycle in which the slot-3 beat is at the pins. The value is the gain-scaled sine of the phase at that arrival (plan,
"Sine source"). While no sweep runs, the gain is zero and the samples are 0.

Each beat is compared with the 16 channel limits at the pins' register. When any channel of a beat has ``|x| > LIMIT[ch]``,
the abort takes effect 6 cycles after the cycle in which that beat is at the west pins, whatever the frame timing, lane state,
stall or sweep state: ``drv_abort`` rises, ``drv_valid`` pulses and ``drv_data`` holds the first ramp sample. The ramp moves the
last output sample toward zero by ``RAMP_STEP`` (a value within ``RAMP_STEP`` of zero becomes 0). The later steps follow every
``RAMP_PERIOD`` cycles of ``clk``, each with a ``drv_valid`` pulse, until a step gives 0; then the output holds 0 with no further
pulses. A new ``RAMP_STEP`` applies to the steps at the pins from the fourth cycle after the write's cycle, and a new
``RAMP_PERIOD`` from the next step's count. Because the pacing counts ``clk`` cycles, the same ``RAMP_PERIOD`` gives
6.25 us between steps per 1,000 cycles on the 160 MHz release 1.3 and 7.27 us on the 137.5 MHz releases; a host that
keeps the ramp's time must scale it. While ``drv_abort`` is high, frame arrivals give no drive samples.

An abort also stops the sweep: the current point is discarded with no records, no later point is marked valid, and the gain is set
to zero. Records of a point captured before the abort are still sent. Writing ``CONTROL.ABORT_CLEAR`` lowers ``drv_abort``; frame
arrivals then give samples again, which are 0 because the gain stays zero until software starts a new sweep. A clear during the
ramp ends it: no step follows once ``drv_abort`` is low, and ``drv_data`` holds the last step until the next arrival gives its
sample. Over-limit beats while ``drv_abort`` is high change nothing, during the ramp or after it, except around an
``ABORT_CLEAR`` write as given below.

The clear lowers ``drv_abort`` 3 cycles after the cycle ``w`` of the write, so it is high up to ``w + 2`` and low from ``w + 3``.
An arrival's drive sample is given only if ``drv_abort`` is low both in the cycle in which the sample appears and in the cycle
before, so the first sample after a clear can appear in ``w + 4``. An over-limit beat at the west pins in ``w - 3`` or later
starts a new abort 6 cycles after the beat's cycle, from the held output, and one in ``w - 4`` or earlier is ignored.

.. list-table:: Over-limit beat around an ``ABORT_CLEAR`` write in cycle ``w``
   :header-rows: 1

   * - beat at the west pins
     - outcome
   * - ``w - 4`` or earlier
     - ignored: ``drv_abort`` is low from ``w + 3``, and ``drv_data`` holds the last ramp step with no ``drv_valid`` pulse
   * - ``w - 3``
     - a new abort, with ``drv_abort`` high throughout and ``drv_valid`` in ``w + 3`` with the first step of the new ramp
   * - ``w - 2``
     - a new abort, with ``drv_abort`` low in ``w + 3`` only and high again from ``w + 4``, where ``drv_valid`` pulses with
       the first step
   * - ``w - 1``
     - a new abort, with ``drv_abort`` low in ``w + 3`` and ``w + 4`` and high again from ``w + 5``, where ``drv_valid``
       pulses with the first step
   * - ``w``
     - a new abort, with ``drv_abort`` low from ``w + 3`` to ``w + 5`` and high again from ``w + 6``, where ``drv_valid``
       pulses with the first step
   * - ``w + k`` (``k`` of 1 or more)
     - a new abort as for any over-limit beat, with ``drv_abort`` low from ``w + 3`` to ``w + k + 5`` and high again from
       ``w + k + 6``

Result records
--------------

Each captured point gives 16 records, channel 0 first. A record is two beats on ``res_data``; a beat is transferred at a rising
edge of ``clk`` with ``res_valid`` and ``res_ready`` both high. While ``res_valid`` is high and ``res_ready`` low, ``res_data``,
``res_last`` and ``res_valid`` hold.

.. list-table:: Header beat (``res_last`` = 0)
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - ``POINT``
     - sweep point index
   * - 11:8
     - ``CHANNEL``
     - channel 0 to 15
   * - 15:12
     -
     - 0
   * - 23:16
     - ``EXP``
     - shared exponent, two's complement
   * - 24
     - ``VALID``
     - the point converged with its harmonics under limit
   * - 25
     - ``TIMEOUT``
     - the point was ended by ``DWELL_MAX``
   * - 26
     - ``REF_ZERO``
     - the reference channel's estimate was zero; ``RE`` and ``IM`` are 0
   * - 31:27
     -
     - 0
   * - 47:32
     - ``GAIN``
     - drive gain used during the point
   * - 63:48
     - ``FRAMES``
     - frames of the point processed up to its decision, saturating at 0xFFFF

.. list-table:: Data beat (``res_last`` = 1)
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:32
     - ``RE``
     - real part, two's complement
   * - 31:0
     - ``IM``
     - imaginary part, two's complement

The transfer function of the record's channel against the reference channel is ``(RE + j IM) * 2^EXP``.

Register port
-------------

Transfers use a four-phase handshake on ``cfg_clk``. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
``reg_req``, and holds all four until ``reg_ack`` is high. After a read, ``reg_rdata`` is valid while ``reg_ack`` is high. The
host then lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next request. The request is synchronized into ``clk``,
the access is made in the core, and the acknowledge returns through a synchronizer. The core acknowledges a write at its
access, a register read one ``clk`` cycle after the access at which it holds the read data, and a ``TABLE_DATA`` access
once its table has answered. From the rise of ``reg_req`` to the rise of ``reg_ack``, and from its fall to the fall of
``reg_ack``, each takes at most 7 ``cfg_clk`` cycles plus 5 ``clk`` cycles, longer for a table access that waits for the
tables.

Registers are 32 bits wide at word addresses. Unused bits read 0 and ignore writes. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - R
     - 0x54464101
     - block identifier
   * - 0x01
     - ``CONTROL``
     - W, R
     - 0
     - bit 0 ``START``, bit 1 ``STOP``, bit 2 ``ABORT_CLEAR`` (write 1 to act, read 0); bit 4 ``COMP_EN`` (read and write)
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``RUNNING``, bit 1 ``ABORTED`` (read only); sticky, cleared by writing 1: bit 2 ``DONE``, bit 3 ``OVERRUN``,
       bit 4 ``SLOT_ERROR``, bit 5 ``TIMEOUT``
   * - 0x03
     - ``OVERRUN_COUNT``
     - R, W
     - 0
     - dropped frames, 16 bits, saturating; any write clears it
   * - 0x04
     - ``POINT``
     - R
     - 0
     - index of the current sweep point
   * - 0x05
     - ``START_POINT``
     - R, W
     - 0
     - bits 7:0, first point of a sweep
   * - 0x06
     - ``CHANNELS``
     - R, W
     - 0
     - bits 3:0 reference channel, bits 11:8 control channel
   * - 0x07
     - ``GAIN``
     - R
     - 0
     - current drive gain, bits 15:0
   * - 0x08
     - ``GAIN_START``
     - R, W
     - 0x1000
     - gain of a sweep's first point, bits 15:0
   * - 0x09
     - ``GAIN_MAX``
     - R, W
     - 0x8000
     - largest gain the compressor sets, bits 15:0
   * - 0x0A
     - ``COMP_TARGET``
     - R, W
     - 0x100000
     - control channel level that the compressor aims at, bits 23:0
   * - 0x0B
     - ``RAMP_STEP``
     - R, W
     - 0x001000
     - abort ramp step, bits 22:0; 0 acts as 1
   * - 0x0C
     - ``RAMP_PERIOD``
     - R, W
     - 16
     - cycles of ``clk`` between ramp steps, bits 15:0; 0 acts as 1
   * - 0x0D
     - ``DWELL_SETTLE``
     - R, W
     - 16
     - processed frames of a point before its first test, bits 15:0; 0 acts as 1
   * - 0x0E
     - ``DWELL_SPACING``
     - R, W
     - 16
     - processed frames between tests, bits 15:0; 0 acts as 1
   * - 0x0F
     - ``DWELL_MAX``
     - R, W
     - 0xFFFF
     - frame arrivals after which a point ends unconverged, bits 15:0; 0 acts as 1
   * - 0x10
     - ``CONV_TOL``
     - R, W
     - 16
     - convergence tolerance, bits 15:0
   * - 0x11
     - ``HARM_LIMIT2``
     - R, W
     - 0xFFFF
     - limit of harmonic 2 against the fundamental, bits 15:0, unsigned with 12 fraction bits
   * - 0x12
     - ``HARM_LIMIT3``
     - R, W
     - 0xFFFF
     - as ``HARM_LIMIT2``, harmonic 3
   * - 0x13
     - ``HARM_LIMIT4``
     - R, W
     - 0xFFFF
     - as ``HARM_LIMIT2``, harmonic 4
   * - 0x14
     - ``TABLE_ADDR``
     - R, W
     - 0
     - bits 7:0 entry index, bit 8 table (0 quarter-wave, 1 sweep points)
   * - 0x15
     - ``TABLE_DATA_HI``
     - R, W
     - 0
     - bits 15:0: bits 47:32 of the next sweep word written, or of the last sweep word read
   * - 0x16
     - ``TABLE_DATA``
     - R, W
     - 
     - a write stores the entry at ``TABLE_ADDR`` (``{TABLE_DATA_HI, wdata}`` for the sweep table); a read returns bits 31:0
       of the entry and loads bits 47:32 into ``TABLE_DATA_HI``; either then increments the index (255 wraps to 0)
   * - 0x17
     - ``ABORT_CAUSE``
     - R
     - 0
     - bit 31 ``VALID``; bits 15:0 one bit for each channel that was over its limit in the beat that started the abort
       (release 1.1; release 1.0 reads 0)
   * - 0x18
     - ``ABORT_LEVEL``
     - R
     - 0
     - bits 23:0, the largest ``|x|`` among those channels' samples in that beat (0x800000 for -2^23) (release 1.1;
       release 1.0 reads 0)
   * - 0x20 to 0x2F
     - ``LIMIT0`` to ``LIMIT15``
     - R, W
     - 0xFFFFFF
     - abort limit of channel 0 to 15, bits 23:0, unsigned magnitude

``ABORT_CAUSE`` and ``ABORT_LEVEL`` load at the ``clk`` edge at which an abort starts, from the beat whose over-limit
channels started it, 6 cycles after the cycle in which that beat is at the west pins. That is the edge at which ``drv_abort``
rises, or the edge at which a new ramp starts while ``drv_abort`` stays high ("Drive output"). Channels of that beat within
their limits are left out of both registers, however large their samples. The registers hold through the ramp and after it,
and over-limit beats that start no abort change neither of them. An ``ABORT_CLEAR`` write clears both to 0 at the edge at
which ``drv_abort`` falls, from the third cycle after the write's cycle, and a reset of ``rst_n`` clears them at once, so
``VALID`` equals ``STATUS.ABORTED`` in every cycle. The next abort loads them again.

The quarter-wave table entry holds the sine sample in bits 17:0 (unsigned) and the difference to the next entry in bits 31:18
(unsigned). The sweep word holds the frequency word in bits 29:0, the coefficient in bits 46:30 and the end-of-sweep bit in bit 47.
Neither table has a reset value, so both must be loaded before a sweep starts.

Sweep control
-------------

``START`` loads point ``START_POINT`` from the sweep table. The point takes effect at the next frame arrival: from that arrival on,
frames carry the point's coefficient, the drive uses ``GAIN_START``, and the phase advances by the point's frequency word.
``RUNNING`` is set. ``START`` takes ``START_POINT`` when it acts, which for ``START`` with ``ABORT_CLEAR`` is later than
the write ("Where requests meet"), and the first point's gain is ``GAIN_START`` at the arrival. ``START`` while a sweep
runs restarts it at ``START_POINT`` and discards the current point.

The dwell controller tests each point as the plan describes. When a point is decided (captured valid, or ended by
``DWELL_MAX``), its 16 records are queued, and the next point (index plus one, 255 wraps to 0) takes effect at the second frame
arrival after the decided frame's arrival. If the decided point has its end-of-sweep bit set, the sweep ends instead: at that
arrival the gain becomes zero, ``RUNNING`` clears and ``DONE`` is set. ``STOP`` ends the sweep at the next arrival in the same way,
without setting ``DONE`` and without records for the current point.

``POINT``, ``GAIN`` and ``RUNNING`` change at the arrival at which a point takes effect or the sweep ends. An abort clears
``RUNNING`` and ``GAIN`` one cycle after ``drv_abort`` rises. After the end of a sweep, a ``STOP`` or an abort, ``POINT``
keeps the last index, ``GAIN`` reads 0, and the frequency word and coefficient stay those of the last point, so the phase
keeps advancing by the last frequency word and the lanes keep filtering every frame. A frame's tests run once all its
estimates have left the lanes, which for the last lane window happens in the first steps of the next frame.

Where requests meet
-------------------

The cycle of a register write, here and under "Drive output", is the ``clk`` cycle in which the core makes the access.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - hardware sets a sticky ``STATUS`` bit in the cycle a W1C write clears it
     - the bit stays set
   * - an overrun in the cycle ``OVERRUN_COUNT`` is written
     - the count becomes 1
   * - ``START`` and ``STOP`` in one write
     - ``STOP`` wins
   * - ``START`` while an abort is active
     - ignored
   * - ``START`` in the same write as ``ABORT_CLEAR``
     - ``START`` acts in cycle ``w + 3``, in which the clear lowers ``drv_abort`` ("Drive output"), also when no abort
       is in force at the write. An over-limit beat at the west pins in ``w - 3`` or later starts a new abort, which
       wins over that ``START`` as over any new point (rows below)
   * - ``START`` or ``STOP`` while a decided point's records are being sent
     - the records are completed
   * - an over-limit beat at the west pins up to the slot-3 beat of the arrival at which a new point would take effect
     - the abort wins: the new point does not take effect and the gain is zero
   * - an over-limit beat in the cycle of a ``START`` write
     - the abort wins and the sweep does not start
   * - an over-limit beat around an ``ABORT_CLEAR`` write
     - a beat from 3 cycles before the write's cycle on starts a new abort ("Drive output" gives each cycle)
   * - a read of ``ABORT_CAUSE`` or ``ABORT_LEVEL`` in the cycle in which the registers load, 5 cycles after the
       over-limit beat's cycle and one cycle before ``drv_abort`` is high
     - the read returns the value from before the load; a read one cycle later returns the new value
   * - an over-limit beat 4 or more cycles before an ``ABORT_CLEAR`` write, with an abort in force
     - the beat is ignored, and ``ABORT_CAUSE`` and ``ABORT_LEVEL`` read 0 from the third cycle after the write's cycle
   * - an over-limit beat 4 or more cycles before an ``ABORT_CLEAR`` write, with no abort in force
     - the beat's abort starts ahead of the clear and both registers load from it. The write ends that abort (after a
       single cycle for a beat 4 cycles before it), and both registers read 0 from the third cycle after the write's cycle
   * - an over-limit beat from 3 cycles before an ``ABORT_CLEAR`` write on, with or without an abort in force
     - the beat starts a new abort 6 cycles after its own cycle, and both registers hold that beat's values with
       ``VALID`` set. For a beat 3 cycles before the write with an abort in force, ``drv_abort`` stays high, and the
       registers load at the edge at which the clear would have lowered it
   * - register write to ``GAIN_START``, ``DWELL_*``, ``CONV_TOL``, ``HARM_LIMIT*`` or ``CHANNELS`` during a sweep
     - used from the next cycle on. A write between a frame's arrival and the end of its test applies to that test or
       only from the next one, and the test uses one value of each setting, except that each channel's convergence
       compare reads ``CONV_TOL`` as that channel's estimate arrives. The control channel is taken once per frame, at
       the frame's first estimate, and serves both the frame's harmonic test and the compressor's pair when that frame
       is decided. A point's 16 records use the reference channel in force when the first of them is formed
   * - table write or read while a sweep runs
     - the sine source and the sweep sequencer have priority and the access waits a few cycles; reference values and
       drive samples computed during a quarter-wave write use the old or the new entry, so the order is free. The
       sequencer reads the next point's word at the decision, and a START's word when the START acts. A write
       acknowledged before that read is used, and one made after it only when the entry is read again
   * - ``LIMIT`` write while beats arrive
     - a beat is compared with the old or the new limit, so the order is free
   * - ``GAIN_MAX``, ``COMP_TARGET`` or ``COMP_EN`` written around a decision
     - the compressor uses the values in force in the decision's cycle (for a timed-out point, ``STATUS.TIMEOUT`` reads 1
       from the next cycle on): a write made in an earlier cycle is used, and one made in that cycle or during the
       compressor's run (up to 64 cycles) applies from the next decision on
   * - a quarter-wave ``TABLE_DATA`` read
     - ``TABLE_DATA_HI`` keeps its value
   * - a frame with both a slot error and an overrun
     - it counts as a slot error only

Resets
------

Both resets are asserted asynchronously and released through a two-flop reset synchronizer of their own clock. The
minimum assertion length is 3 cycles of the domain's clock, with that clock running; ``rst_n`` must also be held for 3
cycles of ``clk`` after power-up. The registers that drive the table SRAMs' enables and address take ``rst_n`` through a
second two-flop synchronizer instead, so that they are reset at ``clk`` edges only, from the third or fourth ``clk``
edge after ``rst_n`` falls, and released with the rest of the core. With ``test_mode`` high, the synchronizers are
bypassed and the tester owns both resets.

A reset of ``rst_n`` alone returns every core register except the request synchronizer and the acknowledge of the
register port, the sweep, the frame store, the abort state, the record FIFO and the result stream to their reset values,
and then clears the filter states (64 cycles after release at four lanes, 48 at six, during which frames are stored but
not processed). The table contents are kept, except as given under "Reset during a register transfer" below. The
configuration side keeps its state. Sample beats are taken from the third ``clk`` edge after ``rst_n`` rises, and the
record stream has ``res_valid`` low throughout the reset. ``drv_data``, ``drv_valid`` and ``drv_abort`` are 0 during the
reset.

A reset of ``cfg_rst_n`` alone returns the configuration side's request and acknowledge levels and its synchronizers to
reset; the core keeps every register and goes on. While it is low ``reg_ack`` is 0 and requests are ignored.

A reset of ``rst_n`` alone during an abort clears ``ABORT_CAUSE`` and ``ABORT_LEVEL`` with the abort state. A reset of
``cfg_rst_n`` alone during an abort leaves both registers and the abort as they are.

.. list-table:: Reset during a register transfer
   :header-rows: 1

   * - phase of the transfer
     - reset of ``cfg_rst_n`` alone
     - reset of ``rst_n`` alone
   * - request not yet seen by the core, or raised while ``rst_n`` is low
     - the transfer is lost; no write lands
     - the core makes the access once after its reset and acknowledges it
   * - register read whose data the core holds, not yet acknowledged by the core (the ``clk`` cycle after the access)
     - the read is lost, as in the first row
     - the read is not acknowledged; the core makes it again after its reset and acknowledges it
   * - ``TABLE_DATA`` access not yet acknowledged by the core (waiting for its table, or in the 2 ``clk`` cycles from
       its table access to the acknowledge)
     - the table access completes without an acknowledge; the write lands once
     - a table access whose acknowledge comes before the table port takes the reset is acknowledged and is not made
       again. Otherwise the reset ends the table access, which may or may not have written the entry, and the core
       makes the access again after its reset and acknowledges it
   * - core has acted, acknowledge not yet seen by the host
     - the write has landed once; the core drops its acknowledge when it sees the request low
     - the core keeps its acknowledge through the reset and there is no second access; the reset clears the write's effect
       on the registers (a table entry written stays written)
   * - acknowledge seen by the host, request not yet low at the core
     - nothing more lands; the next request waits until the core's acknowledge is low
     - nothing more lands; the core keeps its acknowledge until it sees the request low

An access made after the core's reset uses the registers' reset values. A ``TABLE_DATA`` transfer that meets a core
reset, or is raised during one, is therefore made after the reset at entry 0 of the quarter-wave table, since
``TABLE_ADDR`` returns to 0. After such a reset, software must write quarter-wave entry 0 and the entry that the
transfer was meant for again. In every row an acknowledged write never lands again, a request raised during the reset
lands once, an acknowledged read returns data that the core held before its reset was asserted, and the host's wait
for ``reg_ack`` ends within the transfer time given under "Register port", plus the core's reset and a table wait. This
holds for any ``clk`` from 137.5 to 160 MHz with the asynchronous 50 MHz ``cfg_clk``, for any reset length from the
minimum, and however long the host takes to lower ``reg_req``. Software must set the core's registers again after a
core reset in any case, since they return to their reset values.

A register read is not acknowledged if a core reset is asserted between the access that holds its data and the
acknowledge ("Register port"). The read data register has no reset, but the registers it loads from do, and a reset
asserted at the capture edge can leave it with a mixture of old and cleared bits. The core makes such a read again after
its reset.

The request level alone cannot tell the core whether a request that is high after its reset has already been
acknowledged, so the core keeps the state of the handshake across its reset. The request synchronizer in ``clk`` and the
core's acknowledge register have no connection to ``rst_n``. The acknowledge is set only by an access and cleared only when
the synchronized request is low, so after the reset it still shows whether the request has been served. No access is made
while either synchronized form of ``rst_n`` is low inside the core, nor in the first ``clk`` cycle after both have risen. A
request that is still high at the core after its reset is therefore served exactly when its acknowledge is low.

Both registers take their first values from the request, which ``cfg_rst_n`` clears at once. The synchronizer passes the
low level in 2 ``clk`` cycles and the acknowledge falls in the third, within the minimum length of ``rst_n``. At
power-up, and after a scan test, ``cfg_rst_n`` must therefore fall no later than ``rst_n`` rises at the pin. The core
then leaves its reset with the request and acknowledge low, ahead of its first possible access. When both resets meet
during a transfer, with ``cfg_rst_n`` asserted no later than 2 ``clk`` cycles after ``rst_n``, the core has seen the
request low before its own reset ends, and nothing lands after the resets. If ``cfg_rst_n`` is asserted later, the core
may serve the request after its own reset, and the write lands once.

The first access after a core reset is not delayed. A request raised after the reset has ended is served in the usual
number of cycles, and one that was high through the reset is served at the fourth ``clk`` edge after ``rst_n`` rises at the
pin (2 edges in the reset synchronizers, 1 cycle without access, then the access). In test mode, where the
synchronizers are bypassed, it is served at the second edge.

The address, write data and direction are held in ``cfg_clk`` registers without reset, and the read data in ``clk`` registers
without reset, so neither reset can turn a transfer into a write of cleared or changing data. After either reset the host may
start a transfer in the first ``cfg_clk`` cycle after ``cfg_rst_n`` is high; the core answers once its own reset has ended.
