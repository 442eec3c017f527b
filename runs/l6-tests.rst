Release 1.5: reset, dwell and empty-slot tests at six lanes
===========================================================

The project's reset and dwell tests were run on the release-1.5 RTL (``L6_RTL_FILES`` of ``flow/l6.mk``, ``LANES`` = 6)
at 6.25 ns, and a new test covers the two empty slots of window 2. The targets are in ``flow/l6_tests.mk`` and write to
``build/l6-tests/``. Every run used the simulator with 4 threads, the kit's cell and SRAM models and ``-DFUNCTIONAL``.

Results
-------

.. list-table::
   :header-rows: 1

   * - command
     - runs
     - result
   * - ``make reset-transfer-l6``
     - RTL, ``cfg_clk`` phases 0, 3.1, 7.7 and 13.3 ns
     - 4 of 4 PASS, 3,742 trials each, none broken, no error
   * - ``make reset-transfer-l6-netlist``
     - ``build/l6/synth/tfa_top.v`` (sha256 ``fb72a5f2...``), the same phases
     - 4 of 4 PASS, 3,742 trials each, none broken, no error
   * - ``make check-reset-start-l6``
     - RTL from a random start, seeds 1 to 8
     - 8 of 8 pass
   * - ``make check-dwell-schedule-l6``
     - ``tfa_dwell`` and its bench at 6 lanes, seeds 1 to 5, 4,000 frames, seed 5 past the top count
     - 5 of 5 pass, every run printing ``DWELL_SCHEDULE lanes 6``
   * - ``make check-l6-empty-slots``
     - RTL, seeds 1 to 3
     - 3 of 3 pass

The trial records of the transfers met by a core reset equal release 1.3's line for line at every phase, apart from the
release label: the RTL's those of ``build/resetxfer/s160/6.25``, and the netlist's those of release 1.3's synthesized
netlist in ``build/resetxfer/synth/6.25``. Over the four RTL runs 14,392 requests landed once, 432 landed twice, all
of them in the table wait as the reset table allows, and 144 did not land, all of them met by both resets with
``cfg_rst_n`` at most 2 cycles behind ``rst_n``.

The dwell-schedule runs at six lanes gave these figures.

.. list-table::
   :header-rows: 1

   * - seed
     - frames
     - points
     - linked tests
     - passes
     - timeouts
   * - 1
     - 4,231
     - 13
     - 1,489
     - 12
     - 1
   * - 2
     - 4,217
     - 22
     - 1,525
     - 18
     - 4
   * - 3
     - 4,288
     - 14
     - 1,027
     - 13
     - 1
   * - 4
     - 4,676
     - 9
     - 1,570
     - 8
     - 1
   * - 5
     - 66,892
     - 10
     - 7,090
     - 9
     - 1

Lane count in the tests
-----------------------

``tests/dwell_schedule_tb.sv`` fixed four lanes in a local parameter, and it fed slots 16 and 17 with the values of
channels 0 and 1 (channel number modulo 16). At six lanes a dwell unit that wrote those slots into the entries of
channels 0 and 1 therefore still passed: with only the lane count made a parameter, ``tfa_dwell`` with its guard of
channels 16 and above removed passed seeds 1 to 3. The bench now takes ``Lanes`` as a parameter (the file list gives
``-GLanes=6``), gives every slot past channel 15 random values, and prints ``DWELL_SCHEDULE lanes N`` when ``N`` is not
4. At four lanes no slot is empty and the printout is not made, so the four-lane runs are unchanged:
``make check-dwell-schedule`` gave the same ``results.txt`` as before, line for line.

``tests/reset_start_tb.sv`` sends a frame every 136 cycles and waits 64 cycles for the state clear, and
``tests/reset_transfer_tb.sv`` starts a busy trial no earlier than 140 cycles after its last frame (128 steps and the
references at four lanes). At six lanes a frame takes 96 steps and the clear 48 cycles, so these waits are longer than
needed and were kept.

``flow/reset_start.mk`` and ``flow/dwell_schedule.mk`` each gained a macro that builds the file list from a list of
RTL files (``reset_start_list``, ``dwell_schedule_list``). The existing targets keep their command lines: ``make -n -B``
of ``check-reset-start``, ``check-reset-start-r12``, ``check-reset-start-selftest``, ``check-reset-start-gate-mutant``,
``check-dwell-schedule``, ``check-dwell-schedule-r12`` and ``check-dwell-schedule-mutant`` prints the same text as with
the files before the change. ``make check-reset-start`` (8 of 8) and ``make check-dwell-schedule`` (5 of 5) passed
after it, with their output folders set under ``build/l6-tests/``.

Empty slots
-----------

At six lanes window 2 has channels 12 to 15 in lanes 0 to 3, and lanes 4 and 5 run it with no channel. The plan lets
these windows run with their results unused ("Lane schedule"), so the empty slots write their state words (words 32 to
47 by the word address ``{window, section, j}``), and the test shows that those words never reach an estimate that is
used. ``tests/empty_slots_tb.sv`` drives the six-lane RTL as follows.

* Samples within 1,024 LSBs of full scale on all 16 channels, negative on even channels, one frame every 96 to 104
  cycles, with ``res_ready`` low in one cycle of eight.
* A sweep of 8 points that ends by its end-of-sweep bit: even points at frequency 0 that converge, odd points at a
  rotating phase that end by ``DWELL_MAX`` (40). The reference and control channels are 0 and 1, 4 and 5, or 15 and 11
  by seed.
* In every frame, in step 40, words 32 to 47 of the state SRAMs of lanes 4 and 5 are overwritten with large values, so
  that any path from them to a used estimate changes the entries and the records.
* Each channel's ``LIMIT`` equals its own sample magnitude, the largest limit that does not trip.

The checks, each on probes that name the design's signals so that a renamed signal stops the build:

* State words: every access of lanes 4 and 5 to words 32 to 47 falls in steps 64 to 95 or 0 to 8 (window 2 and its
  tail).
* Entries and records: the dwell controller writes its entries in channel order 0 to 15 and nothing else, each with the
  plan's reduction of its own lane and window, and its engine steps for channels 16 and 17 load no entry, saved value,
  control-channel pair or difference. The harmonics come from the control channel's own lane and window. Every snapshot
  is copied with all 16 entries of one frame. Every point gives exactly 32 beats, channels 0 to 15 in order, with the
  point index, gain and flags in each header, and each record equals the ratio of its channel's sample to the reference
  channel's within 1e-6.
* Abort: no abort during the sweep. Afterwards, each of the 16 channels in turn takes one LSB more in magnitude for one
  beat, and ``drv_abort`` rises with a ``drv_valid`` pulse exactly 6 cycles after that beat, ``ABORT_CAUSE`` holds that
  channel alone and ``ABORT_LEVEL`` its magnitude, and the clear lowers it.
* Activity: every probe must see its events, accesses to the words, nonzero estimates of the empty slots, engine steps
  for channels 16 and 17, entry writes in whole frames, harmonic loads, 8 snapshots, and both valid and timed-out
  points.

.. list-table:: ``make check-l6-empty-slots``
   :header-rows: 1

   * - seed
     - frames
     - entry writes
     - empty-slot estimates, all nonzero
     - writes / reads of words 32-47 per lane
     - valid / timed out
     - worst record error
     - aborts
     - overruns
   * - 1
     - 287
     - 4,336
     - 4,328
     - 4,331 / 4,336
     - 4 / 4
     - 1.2e-9
     - 16 of 16 at 6 cycles
     - 16
   * - 2
     - 297
     - 4,624
     - 4,616
     - 4,619 / 4,624
     - 4 / 4
     - 1.0e-9
     - 16 of 16 at 6 cycles
     - 8
   * - 3
     - 302
     - 4,640
     - 4,632
     - 4,635 / 4,640
     - 4 / 4
     - 1.1e-9
     - 16 of 16 at 6 cycles
     - 12

The overruns come from two decisions a few frames apart: the transfer unit still reads the first snapshot,
``result_space`` falls and the lanes stop, which the plan allows. They fall while the lanes wait and change none of the
checks.

Self-tests
----------

.. list-table::
   :header-rows: 1

   * - command
     - planted fault
     - result
   * - ``make check-l6-empty-slots-selftest``
     - lane 4's SRAM address forced to window 2's words on its window-0 reads
     - 3 of 3 seeds fail ("reads window-2 word")
   * -
     - one probe renamed (``entry_write``)
     - 3 of 3 seeds fail, the build names the probe
   * -
     - the empty-slot probes looking at window 3
     - 3 of 3 seeds fail ("no estimate of an empty slot seen")
   * -
     - ``LIMIT4`` one LSB below channel 4's sample
     - 3 of 3 seeds fail ("drv_abort rises ... with every sample within its limit")
   * -
     - the guard of channels 16 and 17 removed from a copy of ``tfa_dwell.sv``
     - 3 of 3 seeds fail ("loads the dwell controller")
   * - ``make check-dwell-schedule-l6-selftest``
     - the same copy of ``tfa_dwell.sv``
     - 5 of 5 seeds fail
   * - ``make check-reset-start-l6`` with ``L6_RTL_FILES`` set to a copy
     - the reset of ``tfa_xfer`` lost, as in ``check-reset-start-selftest``
     - 7 of 8 seeds fail, the target fails
   * - ``make reset-transfer-l6`` with ``L6_RTL_FILES`` set to a copy
     - the request synchronizer given the core reset, as in ``check-reset-transfer-selftest``
     - 4 of 4 runs fail (804 to 846 broken trials), the target fails

With the check of the state-word steps taken out of a scratch copy of the test, the read fault still failed on the
records: channel 4 differed from its expected ratio at all 8 points.

Not run
-------

* The final six-lane netlist, which does not exist yet. ``L6_TESTS_NETLIST`` is to be pointed at
  ``build/l6/final/tfa_top.v``; only the synthesized netlist was run.
* The 7.2727 ns clock, which release 1.5 does not use.
* The reset from a random start, the dwell schedule and the empty-slot test on a netlist.
* Any of these tests in Verilator. They use hierarchical probes, a forced net and writes into the SRAM model, and run in
  the simulator only.

The state clear writes the 48 words that six lanes use (48 cycles), while the plan and the interface give 64 words and
64 cycles, the four-lane figures. Words 48 to 63 are never read at six lanes, so the function is not affected.
