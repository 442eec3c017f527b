Speed grade at 160 MHz
======================

Release 1.3 is release 1.2 closed with the core clock at 160 MHz (6.25 ns) instead of 137.5 MHz (7.2727 ns). The
configuration clock (20 ns), scan shift (40 ns), uncertainty, port budgets as absolute times, outline, pins, pin order,
register map and the behaviour at every port in every cycle are those of release 1.2, except in register transfers that
meet a core reset. The RTL is kept as whole files in
``s160/rtl``, the functional constraints are ``constraints/func_s160.sdc`` (``constraints/func.sdc`` with the period,
the reset release bound and the crossing bound at 6.25 ns), scan shift keeps ``constraints/shift.sdc``, and the flow
settings that differ from release 1.0 are set in ``flow/s160.mk``.

Where the time goes at 6.25 ns
------------------------------

``make s160-period-before`` times the final layout of release 1.2 (``build/pwr1/final``, with its slow-corner
parasitics) against the release-1.3 constraints: slow corner, 5 % OCV, 220 ps setup uncertainty, propagated clocks, in
both modes. ``scripts/period_paths.tcl`` lists the worst path of every endpoint within 0.5 ns of failing and the worst
path of each named group, and ``scripts/period_paths.py`` sorts them into groups and names the cause of each group's
worst path from its figures (cells on the path, buffers, fanout, distance from start to end, clock arrivals, clock to
output). The functional mode fails by 0.40 ns (TNS -58.09 ns, 422 of 2,218 listed endpoints). Scan shift has no path
within 0.5 ns of failing.

.. list-table:: Register paths at 6.25 ns on the release-1.2 layout, worst first
   :header-rows: 1

   * - group (endpoint unit)
     - failing
     - within 0.3 ns
     - worst (ns)
     - cells
     - cause
   * - lane 0, multiplier ``stage2`` to ``product``
     - 56
     - 36
     - -0.396
     - 29
     - logic depth: the 68-bit carry-propagate sum of the last multiplier stage
   * - transfer, ``mult_b`` to ``acc_re``
     - 80
     - 104
     - -0.393
     - 30
     - logic depth: Booth partial product, sign and 64-bit accumulate in one cycle
   * - compressor, ``value_b`` to ``value_b``
     - 23
     - 48
     - -0.369
     - 24
     - logic depth
   * - abort compare, ``beat_slot`` to ``compare_hit``
     - 3
     - 1
     - -0.353
     - 29
     - logic depth: the slot selects each channel's limit out of 16 (384 mux bits) ahead of the compare
   * - dwell, ``count`` to ``offset_held``
     - 96
     - 327
     - -0.351
     - 25
     - logic depth: increment then subtract, two carry chains in a row
   * - sine source, ``read_data`` to ``product_low``
     - 7
     - 83
     - -0.345
     - 25
     - wire across the die (827 um) and depth
   * - lane 2, multiplier ``stage2`` to ``product``
     - 31
     - 57
     - -0.333
     - 31
     - logic depth
   * - abort cause, ``sample_q`` to ``level_reduce``
     - 24
     - 0
     - -0.306
     - 34
     - logic depth and fanout: negation, then a two-level tournament of compare and select
   * - lane 1, multiplier ``stage2`` to ``product``
     - 15
     - 69
     - -0.305
     - 30
     - logic depth, wire across the die (746 um)
   * - drive, ``ramp_count`` to ``next_ramp``
     - 32
     - 5
     - -0.280
     - 28
     - fanout (7 buffers) and depth: the pacing decode selects the source ahead of the ramp step
   * - SRAM read data, sweep table to ``read_data``
     - 48
     - 60
     - -0.204
     - 1
     - SRAM clock to output (5.60 ns with a 211 um wire and a buffer on its pin)
   * - lane 3, multiplier
     - 5
     - 89
     - -0.196
     - 28
     - logic depth
   * - divider, ``div_req`` to ``remainder``
     - 2
     - 22
     - -0.036
     - 19
     - fanout (9 buffers)

.. list-table:: Named groups at 6.25 ns on the release-1.2 layout
   :header-rows: 1

   * - group
     - worst (ns)
     - path
     - cause
   * - lane enable
     - 0.791
     - ``lane_en`` to the state SRAM ``A_MEN`` of lane 3, 1,139 um
     - wire across the die, within the period
   * - broadcast operands
     - 3.049
     - ``bcast_op[17]`` to lane 2 ``operand_b``, 906 um
     - wire across the die, within the period
   * - abort compare
     - -0.353
     - as above
     - logic depth
   * - abort stages
     - -0.209
     - ``trip`` to the drive's ``next_ramp``
     - the drive's ramp logic behind the trip
   * - input ports
     - 0.073
     - ``res_ready`` to ``res_data``
     - insertion delay on an I/O path and fanout (5 buffers), 4.0 ns budget
   * - output ports
     - 0.683
     - ``res_valid``
     - insertion delay on an I/O path
   * - SRAM inputs
     - 0.748
     - ``clear_en`` to lane 3 ``A_MEN``, 1,283 um
     - wire across the die
   * - SRAM read data
     - -0.204
     - as above
     - SRAM clock to output
   * - clock-gate enables
     - 0.186
     - reset synchronizer to lane 0's control gate, 1,343 um
     - the gate's clock pin is reached 0.40 ns ahead of the launching register

The lane enable and the broadcast operands close with 0.79 ns and 3.05 ns at 6.25 ns, so neither their drivers nor
their buffering need a change. The abort stages after the compare meet the period except the trip's load into the
drive's ramp, which belongs to the drive's own logic.

Clock skew
----------

Release 1.2 reads 0.597 ns of skew at the slow corner against the 0.6 ns limit (``scripts/clock_skew.tcl`` on its final
layout): the registers and SRAMs arrive from 1.299 to 1.604 ns and the clock-gate clock pins from 1.007 to 1.382 ns.
Two things add up. Every split clock gate drives one leaf buffer, which drives its registers, so a gate's clock pin
leads its registers by the gate (0.155 ns at the slow corner) and the buffer (0.16 ns), about 0.31 ns with the late
derate. The kit's only clock gate with a test enable, ``sg13g2_slgcp_1``, comes in one drive strength, the lowest, so
the buffer cannot be left out: with trees built on the port nets alone and each gate driving its registers directly, the register clock slew
rose to 0.40 ns and the skew to 0.53 ns. The rest is the registers' own spread, 0.305 ns after routing, because the tree
builder was allowed 0.25 ns of skew (``CTS_MAX_SKEW``) and spends that on data paths.

The fix is in the tree: ``CTS_MAX_SKEW`` is 0.15 ns, which holds the registers within about 0.11 ns after routing and
leaves the gates' lead as the main part. A finer gate split (60 um in place of 200 um) was tried as well: it doubles
the gates to 4,401 for 0.02 ns less skew and is not taken. The margin kept is 0.15 ns, so the skew must stay within
0.45 ns on the own check.

Plan
----

Each change follows a cause above. The expected slacks are those of the flow's final timing at the slow corner in the
trial runs below, before the release-1.3 layout. The sign-off command read release 1.2 0.18 ns better than the flow's
final timing (0.804 against 0.626 ns).

.. list-table:: Changes and the slack each is expected to give
   :header-rows: 1

   * - cause
     - change
     - expected
   * - abort compare: the slot selects the limit ahead of the compare
     - ``tfa_abort`` compares each channel against the four limits of its slots in parallel, in three parts of 9, 8
       and 8 bits, and the slot selects one of four results
     - +0.5 ns or more
   * - abort cause: negation and a two-level tournament
     - ``tfa_abort_cause`` ranks the four channels by six pairwise compares on the folded samples with the sign below
       them, and one select takes the largest magnitude, formed beside the compares
     - +0.3 ns or more
   * - dwell offset: increment then subtract
     - ``tfa_dwell`` forms count + 1 - settle as one sum, forms the remainder step for both digit values, and tests the
       spacing beside the subtract
     - +0.3 ns or more
   * - drive ramp: the pacing decode ahead of the ramp step
     - ``tfa_drive`` forms the ramp step of ``next_ramp`` and of ``drv_data`` apart, on the ones' complement of a
       negative value, and the pacing select comes last
     - +0.2 ns or more
   * - transfer: partial product negation ahead of the accumulate
     - ``tfa_xfer`` applies each Booth digit's sign as an inversion and a carry into the sum
     - +0.2 ns or more
   * - depth in the lane multipliers, compressor, sine products and divider
     - no RTL change: synthesis at the higher effort (``SYNTH_EFFORT = high``) and repair aimed at 0.1 ns of setup
       slack (``SETUP_SLACK_MARGIN = 0.1``)
     - +0.2 ns or more
   * - SRAM clock to output: load and buffers on the data pins
     - every register that takes an SRAM output straight into its D pin is held beside that pin through global
       placement (``PLACE_SRAM_CAPTURE = 1``)
     - +0.05 ns or more
   * - skew: register spread
     - ``CTS_MAX_SKEW = 0.15``
     - skew 0.45 ns or less
   * - repair rebuffers the scan-enable tree past the fanout limit of 8 (seen in trials with a tighter skew bound)
     - the scan-enable tree built after placement is kept through the later repairs (``KEEP_SCAN_ENABLE_TREE = 1``)
     - no net over 8 loads

Every RTL change made for timing keeps each register, reset value and clock gate, so that each changed module is proved
against its release-1.2 form with the equivalence tool, and the abort path keeps its six stages with no exception.
``tfa_regs``, with the register port's handshake across a core reset (``doc/interface.rst``, "Resets"), is the same in
releases 1.2 and 1.3, so it is not on the list of changed modules (``S160_UNITS``), every proof expects equality, and the
lockstep comparison puts core resets inside register transfers as well. No multicycle or false path is added, and the
lane enable and broadcast operands keep one driver each, because they close with margin. The margin aimed at is 0.05 ns
of setup slack in the flow's final timing, 0.03 ns of hold at the fast corner, and 0.15 ns of skew. At sign-off the plan
first aimed at 0.15 ns of setup slack, on the gain of 0.18 ns from the flow's final timing that release 1.2 showed. The
review found that the SRAM read paths gain only 0.03 ns there, because they hold no cells, and the plan now states
0.10 ns at sign-off on the SRAM read paths and 0.30 ns on every other path (rows S-1 to S-5 of
``doc/design_review.rst``).

Streaming power scales with the clock: release 1.2's 78.44 mW at 137.5 MHz becomes about 91.3 mW at 160 MHz, to which
the repair cells add. The goal in ``signoff/tfa_s160.toml`` is release 1.1's 96.55 mW.

Trial runs
~~~~~~~~~~

Each trial is the whole flow in a build folder of its own, judged at the tree, at global route and at the flow's final
timing (slow corner, scan flops, gates, OCV and uncertainty in); skew is the flow's report with the gates' clock pins.

.. list-table:: Trials, flow's final timing at the slow corner
   :header-rows: 1

   * - trial
     - RTL and settings
     - setup (ns)
     - hold fast (ns)
     - skew with gates (ns)
   * - 0
     - release 1.2 RTL, release-1.0 settings, 6.25 ns constraints
     - 0.066
     - 0.045
     - 0.456
   * - 1
     - as 0, trees on the port nets only, gates drive their registers
     - 0.050 (tree)
     - 
     - 0.534, register clock slew 0.40
   * - 2
     - as 1, synthesis effort high
     - 0.112 (global route)
     - 
     - 0.534
   * - 4
     - release 1.2 RTL, effort high, gates split at 60 um, skew bound 0.12 ns
     - 0.031 (global route)
     - 
     - 0.433, 4,401 gates
   * - 9
     - release 1.3 RTL, effort high, setup margin 0.1 ns
     - 0.064
     - 0.072
     - 0.459
   * - 10
     - as 9, skew bound 0.15 ns
     - -0.007
     - 0.077
     - 0.409
   * - 11
     - as 10, SRAM read registers held at their pins
     - 0.086
     - 0.066
     - 0.405 (own check 0.436)
   * - 12
     - as 11, skew bound 0.25 ns
     - 0.161
     - 0.034
     - 0.565
   * - 13
     - as 11, a ``sg13g2_buf_2`` ahead of the clock pins of the 276 SRAM read registers on each of their 38 leaf nets
     - 0.186
     - 0.041
     - 0.496
   * - 14
     - as 13 with ``sg13g2_buf_1``
     - 0.219
     - 0.064
     - 0.561, register clock slew 0.28
   * - 15
     - as 11 with the register-port change of ``tfa_regs`` (the same settings)
     - 0.047
     - 0.059
     - 0.432
   * - 16
     - as 15, each SRAM clock pin one buffer up the tree (``SRAM_CLOCK_ADVANCE = 1``)
     - 0.098
     - 0.044
     - 0.432 (own check 0.456)
   * - 17
     - as 16, the ``sg13g2_buf_4`` behind each clock gate made an ``sg13g2_buf_8`` (``GATE_BUFFER_RESIZE``)
     - 0.146
     - 0.048
     - 0.419 (own check 0.444)

Trials 3, 5, 6 and 8 (skew bounds of 0.12 and 0.18 ns, gates driving their registers at a 60 um split, and the setup
margin alone) stopped at the tree's fanout check: repair had put up to 16 scan-enable pins on one net, which case
analysis hides from the functional mode. Trial 7 was stopped before its tree. Trials 13 and 14 came
after the review (row S-1): a later clock on the SRAM read registers moves their paths' slack out of the next stage,
but the registers then arrive last in the tree and the skew with the gates grows by 0.09 ns or more, which takes most
of the skew margin, so neither is taken. Trial 11 is the plan. On its layout the worst group is the SRAM read data (0.086 ns, 276 endpoints within 0.3 ns, the SRAM's
clock to output 5.58 ns with the late derate on a 7 fF load), then the drive (0.227 ns) and the transfer (0.229 ns);
the lane enable has 1.490 ns, the broadcast operands 2.846 ns and the abort compare 0.568 ns.

Trials 15 to 17 came with the register-port change, which alters no path but gives synthesis and placement a new
start. Trial 15 kept every setting and lost its margin on the SRAM read data of the sweep table (0.047 ns). The tree
builder balances each SRAM with the registers through two delay buffers of its own, so the SRAM is clocked as late as
the read register beside it, and the path, which holds no cell, has nothing else to give. Trial 16 takes the last of
those buffers out after the tree is built, which clocks the six SRAMs about 0.1 ns ahead of the registers. The read
data then had 0.171 ns in the flow and 0.190 ns at sign-off, and the SRAM inputs, which lose as much, kept 0.588 ns.
A skew bound of 0.12 ns in place of 0.15 ns gave the same layout to the byte, because the registers' spread after the
tree was 0.096 ns, inside either bound. The skew with the gates then read 0.456 ns on the extracted layout
(``make s160-checks``), 0.006 ns over the 0.45 ns that the margin allows. Its latest registers sat behind clock gates
whose ``sg13g2_buf_4`` switched slowly on the gate's weak output (1.855 ns at ``u_div.busy``, against 1.732 to 1.814 ns
for 98% of the registers). Timing that layout with other sizes in place of two of those buffers gave 0.051 ns and
0.024 ns earlier arrivals with an ``sg13g2_buf_8``, and later ones with every other size. Trial 17 makes each of the 242
``sg13g2_buf_4`` behind a gate an ``sg13g2_buf_8`` after the tree is built, and is the release-1.3 layout.

Results
-------

These are the figures of the first sign-off of release 1.3, at commit ``5603266``. The layout with the port mends
replaced it, and its sign-off figures are in the README ("Releases").

The release-1.3 layout is trial 17 (final DEF ``b4f863c4...``). It meets 6.25 ns with 0.146 ns of setup slack in the
flow's final timing, on lane 2's ``control`` to ``operand_a``, and 0.195 ns at sign-off, on the SRAM read data of the
sweep table. Hold is 0.048 ns at the fast corner in the flow and 0.045 ns at sign-off (``build/signoff/s160``, the
sign-off run of the working build). The skew with the gates' clock pins is 0.444 ns at the slow corner (registers and
SRAMs 1.572 to 1.835 ns, gates 1.391 to 1.646 ns) and 0.205 ns at the fast one (``make s160-checks``), 0.006 ns inside
the 0.45 ns that the margin allows. With the slow parasitics of the sign-off run, the same script gives 0.266 ns on the
worst path with logic (lane 2), so the 0.30 ns stated for paths with logic is not reached; the 0.10 ns on the SRAM read
data is. Every group of the analysis closes:

.. list-table:: Worst setup slack by group at 6.25 ns, slow corner, flow's final timing (``make s160-period-after``)
   :header-rows: 1

   * - group
     - release 1.2 layout (ns)
     - release 1.3 layout (ns)
   * - lanes, worst lane
     - -0.396 (lane 0)
     - 0.146 (lane 2)
   * - transfer
     - -0.393
     - 0.180
   * - compressor
     - -0.369
     - 0.319
   * - abort compare
     - -0.353
     - 0.680
   * - dwell
     - -0.351
     - 0.148
   * - sine source
     - -0.345
     - 0.227
   * - abort cause
     - -0.306
     - 0.433
   * - drive
     - -0.280
     - 0.177
   * - SRAM read data
     - -0.204
     - 0.177
   * - divider
     - -0.036
     - 0.260
   * - ``res_ready`` input
     - 0.073
     - 0.284
   * - lane enable
     - 0.791
     - 1.392
   * - broadcast operands
     - 3.049
     - 2.746

The lane paths are no longer the multipliers' last stage. Lane 2's worst runs from its ``control`` register to
``operand_a`` through 24 cells and 4 buffers, and lanes 0, 1 and 3 have 0.185, 0.380 and 0.445 ns. At sign-off the
worst path is the SRAM read data of the sweep table (0.195 ns, 0.018 ns more than in the flow), so every path with logic
has at least as much there. The SRAM inputs have 0.869 ns and the clock-gate enables 0.543 ns in the flow.

Power
~~~~~

The release-1.3 layout takes 92.96 mW in the streaming window at the typical corner, against the goal of at most
96.55 mW (release 1.1's figure) and release 1.2's 78.44 mW at 137.5 MHz. The figure is that of the sign-off run of the
working build (``build/signoff/s160``); the bench prints the window as 84,554 to 174,954 ns, the same 14,464 cycles as
release 1.2's 95,420 to 200,602 ns at the slower clock. The clock ratio alone gives 1.164 times release 1.2's power,
91.28 mW. Of the remaining 1.68 mW, 1.36 mW is in the clock tree ahead of the gates, which holds 665 cells instead of
457. The combinational logic takes 0.27 mW less than the clock ratio gives, although synthesis at the higher effort made
488 more standard cells (55,893 against 55,405). The average over the whole ``workload`` run was not measured on this
layout. The tables come from ``make power-report`` on the power tables of the two sign-off runs
(``build/power/s160.rst`` and ``build/power/pwr1.rst``).

.. list-table:: Power by class in the streaming window (mW)
   :header-rows: 1

   * - part
     - release 1.2, 137.5 MHz
     - release 1.3, 160 MHz
     - ratio
   * - clock tree ahead of the gates
     - 9.64
     - 12.57
     - 1.30
   * - clock tree behind the gates
     - 2.73
     - 3.29
     - 1.20
   * - clock gates
     - 6.36
     - 7.54
     - 1.19
   * - register clock pins (estimate)
     - 15.77
     - 18.44
     - 1.17
   * - register data (estimate)
     - 8.99
     - 10.75
     - 1.20
   * - combinational
     - 12.40
     - 14.16
     - 1.14
   * - state SRAMs, four
     - 22.52
     - 26.18
     - 1.16
   * - table SRAMs, two
     - 0.02
     - 0.03
     - 
   * - total
     - 78.44
     - 92.96
     - 1.19

.. list-table:: Power by unit in the streaming window (mW)
   :header-rows: 1

   * - part
     - release 1.2, 137.5 MHz
     - release 1.3, 160 MHz
     - ratio
   * - lane 0
     - 14.74
     - 17.22
     - 1.17
   * - lane 1
     - 14.86
     - 17.55
     - 1.18
   * - lane 2
     - 14.68
     - 17.42
     - 1.19
   * - lane 3
     - 14.31
     - 16.51
     - 1.15
   * - dwell
     - 9.42
     - 11.61
     - 1.23
   * - sine source
     - 1.76
     - 2.24
     - 1.27
   * - input
     - 1.84
     - 2.09
     - 1.13
   * - transfer
     - 1.54
     - 1.87
     - 1.21
   * - register file
     - 0.73
     - 0.83
     - 1.14
   * - drive
     - 0.81
     - 0.92
     - 1.14
   * - divider
     - 0.62
     - 0.79
     - 1.27
   * - abort cause
     - 0.31
     - 0.44
     - 1.43
   * - results
     - 0.40
     - 0.47
     - 1.19
   * - other units and unassigned
     - 2.41
     - 3.00
     - 1.25

Most classes and units rise close to the clock ratio. The clock tree ahead of the gates rises by 1.30 and the
combinational logic by 1.14 only. The units that rise most (abort cause 1.43, sine source and divider 1.27, dwell 1.23)
do so mainly in the clock nets that the layout assigns to them.
