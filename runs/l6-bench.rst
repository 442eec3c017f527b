Release 1.5 bench
=================

The release-1.5 bench ``l6/tb/tfa_tb.sv`` is release 1.3's bench (the locked bench with ``eco/tb.patch`` applied) with
the lane count as a parameter ``LANES`` (default 6). The frame period follows from it as ``32 ceil(16 / LANES)``
cycles (96 at six lanes, 128 at four). The design is instantiated without a parameter, so it runs at its own
default (6 in ``l6/rtl/tfa_top.sv``, 4 in ``s160/rtl/tfa_top.sv``) and the bench's ``LANES`` must be set to match; the
netlists, which have no parameter, elaborate under the same bench. Every run, seed, check, message and FIGURE line of
release 1.3's bench is kept.

The bench was run three ways, each from an empty folder::

    make l6-bench l6-bench-selftest

``l6-bench`` runs ``l6-bench-four``, ``l6-bench-six`` and ``l6-record-stream``. Each run takes its plusargs and the
6.25 ns clock period from ``s160/tfa_s160.json``, as sign-off does, and the SRAM and clock-gate cells come from the
kit's simulation models.

Differences from release 1.3's bench
------------------------------------

.. list-table::
   :header-rows: 1

   * - line (1.3 / 1.5)
     - release 1.3
     - release 1.5
     - reason
   * - 3 / 3 to 9
     - ``module tfa_tb;``
     - ``module tfa_tb #(parameter int LANES = 6)``, ``FrameCycles = 32 * ((16 + LANES - 1) / LANES)``,
       ``CaseFrameCycles = 128``
     - lane count and frame period (plan, "Lane schedule")
   * - 1626 / 1635
     - ``send_idle(int'(command[31:0]))``
     - an idle of ``CaseFrameCycles - 4`` cycles is played as ``FrameCycles - 4``
     - the committed cases give their frames at the four-lane full rate, one every 128 cycles, with a gap of 124
       cycles after the four beats. At six lanes the same frames come every 96 cycles, so the workload measures the
       six-lane frame period. Other gaps (3000, 796 and 188 cycles) are played as written
   * - 1712 / 1721
     - ``% 128``
     - ``% FrameCycles``
     - the streaming window must hold whole frame periods
   * - 2013 / 2022
     - ``frame_arrival + 128 - 3``
     - ``frame_arrival + FrameCycles - 3``
     - the next frame after an ``ABORT_CLEAR`` trial is one frame period later
   * - 2848 / 2857
     - ``/ 128 + 4``
     - ``/ FrameCycles + 4``
     - the lanes take one frame per frame period, so fewer frames overrun at six lanes

Several numbers stay as they were, because they do not depend on the lane count. Frames 130 to 140 cycles apart (126
to 136 in some abort trials, 134 to 170 in the reset runs) stand for the converters' rate of one frame every 134.3
cycles, which is slower than the frame period at four to six lanes. A point's tests run in the first steps of the next
frame at any lane count, because the last window's estimates leave the lanes there. The bound of 96 cycles on the
decision after the next frame in the timeout run is therefore no frame period (the decision comes 32 cycles after that
frame's slot-3 beat at both lane counts). The factors of 128 in the ramp step and the compressor target scale the drive,
and the one in the sweep entry index of the reset_cfg run counts table entries, so none of them is a frame period.

Four lanes against release 1.3's bench
--------------------------------------

Both benches ran on release 1.3's RTL, the derivative with ``LANES`` = 4 (``make l6-bench-four``). Every run passed,
and each run's FIGURE lines, last line and exit code are equal in both benches (``diff`` of the two summaries). A
``diff`` of the whole printed output of each pair of runs found no difference either.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3 bench
     - release 1.5 bench at four lanes
   * - workload
     - PASS, frame_cycles 128, stream_start_ns 84554, stream_end_ns 174954, cycles 30476
     - the same
   * - abort, seed 1
     - PASS, abort_cycles 6, cycles 141231
     - the same
   * - ready, seed 2
     - PASS, cycles 55717
     - the same
   * - stall, seed 3
     - PASS, abort_cycles 6, cycles 356776
     - the same
   * - reset_core, seed 4
     - PASS, cycles 105353
     - the same
   * - reset_cfg, seed 5
     - PASS, cycles 100131
     - the same
   * - reset_both, seed 6
     - PASS, cycles 63827
     - the same
   * - fullscale
     - PASS, cycles 105456
     - the same
   * - peaks
     - PASS, cycles 49242
     - the same
   * - tables
     - PASS, cycles 80240
     - the same
   * - timeout
     - PASS, cycles 71771
     - the same
   * - settle
     - PASS, cycles 27479
     - the same

Six lanes
---------

The release-1.5 bench ran at six lanes on the release-1.5 RTL, which is release 1.3's RTL with ``l6/rtl/tfa_top.sv``
(``make l6-bench-six``). Every run ended with BENCH PASS, so every drive sample and record beat matched the case or
the bench's own model. The workload offered all 116 frames 96 cycles apart with no overrun, and each of the 55 aborts
of the abort run and the 3 of the stall run took 6 cycles. No RTL change was needed.

The same bench was also built once with Verilator (``--binary --timing``, X values started unique) by a script kept
outside the repository, at six lanes on the release-1.5 RTL, and its 12 runs all ended with BENCH PASS, frame_cycles 96
and abort_cycles 6. The cycle counts of the runs that start from random pin values differ from the table's (abort
140380, ready 54024, stall 354571, reset_core 96793, reset_cfg 100201, reset_both 67523, timeout 67123).

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - workload
     - PASS
     - frame_cycles 96, stream_start_ns 84554, stream_end_ns 152354, cycles 26924
   * - abort, seed 1
     - PASS
     - abort_cycles 6, cycles 141167
   * - ready, seed 2
     - PASS
     - cycles 53983
   * - stall, seed 3
     - PASS
     - abort_cycles 6, cycles 355201
   * - reset_core, seed 4
     - PASS
     - cycles 105353
   * - reset_cfg, seed 5
     - PASS
     - cycles 100131
   * - reset_both, seed 6
     - PASS
     - cycles 63827
   * - fullscale
     - PASS
     - cycles 86512
   * - peaks
     - PASS
     - cycles 49242
   * - tables
     - PASS
     - cycles 78224
   * - timeout
     - PASS
     - cycles 67127
   * - settle
     - PASS
     - cycles 27479

Record stream at both lane counts
---------------------------------

``tests/record_stream_tb.sv`` plays one input stream, holds ``res_ready`` high and writes every result beat and every
drive sample to a file. The streams are the stimulus of every committed case and four random sweeps of 800 frames
(seeds 4, 5, 7 and 11) on a plant that returns the drive with a gain, a delay and noise on each channel. Each stream ran
on release 1.3 at four lanes with frames 128 cycles apart, on release 1.5 at six lanes with the same spacing, and on
release 1.5 with frames 96 cycles apart (``make l6-record-stream``). Both six-lane files of every stream equal the
four-lane file byte for byte (``cmp``), 5,536 result beats (173 points) and 4,397 drive samples in all. The record
counts of the cases equal their record files, and no run counted an overrun.

.. list-table::
   :header-rows: 1

   * - stream
     - result beats
     - drive samples
     - six lanes, 128 / 96 cycles
   * - bounds
     - 96
     - 98
     - equal / equal
   * - drive_only
     - 0
     - 81
     - equal / equal
   * - fullscale
     - 64
     - 54
     - equal / equal
   * - peaks
     - 320
     - 44
     - equal / equal
   * - settle
     - 96
     - 69
     - equal / equal
   * - short
     - 64
     - 59
     - equal / equal
   * - small
     - 64
     - 546
     - equal / equal
   * - tables
     - 64
     - 67
     - equal / equal
   * - timeout
     - 64
     - 55
     - equal / equal
   * - workload
     - 128
     - 116
     - equal / equal
   * - random, seed 4
     - 864
     - 802
     - equal / equal
   * - random, seed 5
     - 1120
     - 802
     - equal / equal
   * - random, seed 7
     - 1344
     - 802
     - equal / equal
   * - random, seed 11
     - 1248
     - 802
     - equal / equal

The derivative bench itself cannot give this comparison, because it may not write files and its random runs draw
differently once the case frames come at the shorter period.

The plan gives the point change at the second arrival after the decided frame for frames at least 128 cycles apart. At
six lanes the decision still comes in the first steps of the next frame, so with frames 96 cycles apart the compressor
ends closer to that arrival. A probe kept outside the repository, which read the sweep unit's state in the random
streams, found at least 24 cycles from the compressor's result to that arrival at 96 cycles a frame (56 at 128), and
no change put off to a later arrival.

Self-test
---------

``make l6-bench-selftest`` feeds each comparison a bad input and passes only if every one of them fails: the
four-lane summaries with one FIGURE raised by one (workload ``frame_cycles`` 129), a summary with one run left out, a
summary with one run ending in BENCH FAIL, a stall run with ``abort_cycles`` 7, a record-stream run on a case that
does not exist, a random stream at four lanes with frames 96 cycles apart (200 overruns), and the workload's result
stream with one bit of its fifth beat changed. Each failed as it should.

Open items
----------

- Sign-off itself was not run on release 1.5, and the Verilator build was run at six lanes only.
- A first form of the bench set ``LANES`` on the design, which sign-off's bench rule does not allow and which the
  netlists cannot take (review row L-2). The design is now instantiated without a parameter, and the runs above were
  made again with it (``make l6-bench``).
- The ready run's check for at least 8 points of the random record stream has no margin at six lanes (8 points with
  seed 2). The count depends on the seed at both lane counts: with seeds 1 to 12, release 1.3's bench at four lanes
  gave 6 to 11 points and failed with seed 11, and the release-1.5 bench at six lanes gave 7 to 12 and failed with seed
  12.
- The bench's frame spacings of 130 to 140 cycles assume a frame period of at most 128 cycles, so the bench is not
  meant for three lanes (192 cycles), where the block cannot keep up with the converters. It was run at four and six
  lanes only.
