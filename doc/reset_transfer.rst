Register transfers met by a core reset
======================================

The testbench ``tests/reset_transfer_tb.sv`` places a reset of ``rst_n`` at every ``clk`` cycle of a register transfer and
compares the outcome with the table "Reset during a register transfer" under "Resets" in the interface manual. It drives
``tfa_top`` alone, with its own four-phase host on ``cfg_clk`` (20 ns), and runs the RTL or a netlist of any release.

Test
----

Every trial starts from the state the previous trial left, after both resets and the loading of both tables at the start
of the run. A trial presets the registers it reads back, raises ``reg_req`` at the first falling edge of ``cfg_clk`` after a
chosen ``clk`` edge, and asserts ``rst_n`` at a ``clk`` offset from that edge. The chosen edge always has the same relation
to ``cfg_clk`` (16 cycles of 6.25 ns and 11 cycles of 7.2727 ns repeat it), so two designs see the same stimulus at each
offset, however long the trials before took. A run uses one ``clk`` period and one ``cfg_clk`` start phase.

Each ``clk`` edge is placed at its time from the start of the run. A clock toggled after a delay of half a period runs at
7.272 ns instead, because the delay is rounded to the 1 ps time step, and then slips 8 ps against ``cfg_clk`` every 11
cycles. For ``+period_ns=7.2727`` the bench uses 80/11 ns (137.5 MHz), the period at which 11 cycles are exactly 80 ns.

.. list-table:: Trials of one run
   :header-rows: 1

   * - parameter
     - values
   * - transfer
     - write of ``GAIN_START``, read of ``ID``, read of ``GAIN_START``, write and read of ``TABLE_DATA`` with
       ``TABLE_ADDR`` preset to an entry k from 0x40 to 0xBF
   * - table
     - idle, or busy: a sweep started by a write of ``CONTROL.START`` that begins L + 8 ``clk`` cycles plus 20 ``cfg_clk``
       cycles before the request, and a frame of four beats sent as the request is raised, so that the sine source takes
       the table while the ``TABLE_DATA`` access waits
   * - reset length
     - 3, 4 and 40 ``clk`` cycles
   * - offset
     - from L + 3 cycles before the chosen edge for a reset of L cycles, so that the first reset ends before the request
       is raised, to past the fall of ``reg_ack`` (-43 to 46 for a 40-cycle reset and a slow host at 6.25 ns), in steps
       of 1 cycle
   * - host lowering ``reg_req``
     - at the falling edge after it sees ``reg_ack``, or 4 ``cfg_clk`` cycles later
   * - both resets
     - writes of ``GAIN_START`` and ``TABLE_DATA`` with ``cfg_rst_n`` asserted 0, 1 and 2 ``clk`` cycles after ``rst_n``
       (3 cycles), at offsets from 4 to the end of the transfer
   * - ``cfg_clk`` phase
     - 0, 3.1, 7.7 and 13.3 ns, one run each

A landing is counted at the core. In the RTL it is a ``clk`` edge at which ``u_regs.access`` is high outside the core's
reset. A ``TABLE_DATA`` write is counted from the table itself instead: entry k holds the written word if it landed before
the reset, entry 0 if it landed after it (``TABLE_ADDR`` then reads 1). The read-back of ``GAIN_START`` and ``TABLE_ADDR``
after each trial must agree with the landings counted after the reset, or the run fails. Read data is legal if it is
``ID``, the preset or reset value of ``GAIN_START``, or entry k or entry 0.

The sweep is started again in every busy trial, at a fixed number of cycles before the request, so that its table requests
have the same schedule in every design. The write of ``CONTROL`` must have ended 2 cycles before the earliest reset of the
trial, or the run fails. ``rst_n`` falls at a falling edge of ``clk``.

The phase row is taken at the edge at which ``rst_n`` falls, from the host and from the core's synchronized request
(``u_regs.req_sync``), its acknowledge (``u_regs.xfer_ack``) and its table requests (``u_regs.sine_tbl_req``,
``u_regs.sweep_tbl_req``).

.. list-table:: Phase rows
   :header-rows: 1

   * - row
     - condition at the reset
   * - ``not_seen``
     - request not raised yet, or the core has not acted on it (acknowledge low, no table request)
   * - ``table_wait``
     - a table request of the core is pending, which holds from the ``TABLE_DATA`` access through the 2 cycles from the
       table access to the acknowledge
   * - ``acted``
     - acknowledge high, not yet seen by the host
   * - ``ack_seen``
     - the host has seen ``reg_ack`` and the synchronized request is still high
   * - ``after``
     - the host has seen ``reg_ack`` and the request is low at the core

The bound on the host's wait is 8 ``cfg_clk`` cycles (the transfer time under "Register port", with 2 cycles for the phase
of both synchronizers) plus 3 + L + 2 + 32 ``clk`` cycles for a reset of L cycles, its synchronizer and a table wait. It
applies to the wait for ``reg_ack`` high and, less the host's own delay, for ``reg_ack`` low. A wait of 400 ``cfg_clk``
cycles ends the transfer as never acknowledged.

With ``+expect=spec`` the bench fails a trial with ``rst_n`` alone where an acknowledged write lands after the host has
seen ``reg_ack``, a request raised during the reset does not land exactly once, a transfer does not land or does not
complete, a transfer lands twice outside ``table_wait`` or more than twice, and a trial with both resets where anything
lands after the resets. Read data outside the legal values and a wait past the bound fail in every trial. The last line is
``RESET_TRANSFER PASS`` or ``RESET_TRANSFER FAIL`` with the counts, or ``RESET_TRANSFER DONE`` with ``+expect=none``.

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``reset-transfer-r12``
     - release 1.2 RTL (``build/pwr1/src/rtl``), both periods, four phases, ``+expect=none`` and ``+expect=spec``
   * - ``reset-transfer-first``
     - ``s160/rtl`` of commit f06dc36, the same runs
   * - ``reset-transfer-s160``
     - ``s160/rtl``, both periods, four phases, ``+expect=spec``; every run must pass. ``check-reset-transfer`` runs it,
       and ``make ci`` and ``signoff-1.3`` run ``check-reset-transfer``
   * - ``reset-transfer-netlists``
     - ``build/s160/synth/tfa_top.v`` and ``build/s160/final/tfa_top.v`` with the kit's cell and SRAM models, as for
       ``reset-transfer-s160``; ``signoff-1.3`` runs it. A netlist is never built by these targets
   * - ``reset-transfer-table``
     - the outcome table, the trials in which release 1.2 and release 1.3 give another phase row or another outcome, in
       ``build/resetxfer/table.txt``
   * - ``check-reset-transfer-selftest``
     - ``s160/rtl`` with the request synchronizer given back its core reset, and commit f06dc36 at 6.25 ns, must both fail
       on a write acknowledged before the reset that lands again

An RTL run takes about 15 s with 4 threads, and a netlist run about 1 minute. In a netlist the access strobe and the core's
synchronized reset have no name, so a landing is counted as a rise of ``u_regs.xfer_ack``, sampled at the falling edge of
``clk``, and the reset is modelled from ``rst_n`` with two flops. ``RESET_TRANSFER_NETLIST_PLUSARGS`` (for example
``+kinds=write_table +offset_step=2``) shortens the netlist runs.

Results
-------

The runs below were made from the sources of this commit on Sun Dec 27 2026, with ``make -j4 reset-transfer-s160
reset-transfer-r12 reset-transfer-first`` (started 01:00:02 UTC, 2 min 42 s), ``make reset-transfer-table`` and ``make
check-reset-transfer-selftest``. A run at 6.25 ns holds 3,742 trials and one at 7.2727 ns 3,448. Counts are summed over
the four phases, for ``rst_n`` alone.

.. list-table:: Landings with a reset of rst_n alone
   :header-rows: 1

   * - release
     - period (ns)
     - ``not_seen``
     - ``table_wait``
     - ``acted``
     - ``ack_seen``
     - ``after``
     - rules broken
   * - 1.2
     - 6.25
     - 6,760 once
     - 240 once, 432 twice
     - 1,014 once, 2,316 twice
     - 1,936 once, 1,034 twice
     - 588 once
     - 3,350 trials
   * - 1.2
     - 7.2727
     - 6,580 once
     - 96 once, 288 twice
     - 914 once, 2,026 twice
     - 1,950 once, 834 twice
     - 552 once
     - 2,860 trials
   * - 1.3
     - 6.25
     - 6,760 once
     - 240 once, 432 twice
     - 3,330 once
     - 2,970 once
     - 588 once
     - none
   * - 1.3
     - 7.2727
     - 6,580 once
     - 96 once, 288 twice
     - 2,940 once
     - 2,784 once
     - 552 once
     - none

Release 1.3 passes all 8 runs with ``+expect=spec``. A ``TABLE_DATA`` access cut by the reset in ``table_wait`` writes the
entry or not, and is then made again at entry 0, as the table allows. Release 1.3 as first landed (commit f06dc36) gives
the same record as release 1.2 in every trial of the 8 runs with ``+expect=none``, because its register handshake is that
of release 1.2. With ``+expect=spec`` both fail every run, on two rules: a transfer landed twice outside ``table_wait``
(3,350 trials at 6.25 ns, 2,860 at 7.2727 ns), and an acknowledged write landed again (664 trials at 6.25 ns, 573 at
7.2727 ns). No trial of any release landed no write, returned wrong read data or waited past the bound. With both resets
and ``cfg_rst_n`` 0, 1 or 2 cycles after ``rst_n``, nothing landed after the resets in any release (1,200 trials each), and
a write landed once or not at all before them.

``check-reset-transfer-selftest`` found both faults:

.. code-block:: text

   fault found: RESET_TRANSFER FAIL release=fault period=6.2500 cfg_phase=0.0 trials=797 broken=160 errors=0
   fault found: RESET_TRANSFER FAIL release=1.3-first period=6.2500 cfg_phase=0.0 trials=3742 broken=820 errors=0

Every trial has the same phase row in release 1.2 and release 1.3, and the two differ only in the rows ``acted`` and
``ack_seen``, whose ``rst_n`` column the restatement changed, and there only in the trials that release 1.2 lands twice.
The first row also changed in the restatement (from no landing to one), but release 1.2 already lands such a request once
after the reset, so no trial differs there.

.. list-table:: Trials that differ between release 1.2 and release 1.3
   :header-rows: 1

   * - period (ns)
     - row
     - trials
     - change
   * - 6.25
     - ``acted``
     - 2,316
     - twice in release 1.2, once in release 1.3
   * - 6.25
     - ``ack_seen``
     - 1,034
     - twice in release 1.2, once in release 1.3
   * - 7.2727
     - ``acted``
     - 2,026
     - twice in release 1.2, once in release 1.3
   * - 7.2727
     - ``ack_seen``
     - 834
     - twice in release 1.2, once in release 1.3

In the earlier runs, at 7.2727 ns, 172 trials with ``rst_n`` alone and 8 with both resets had another phase row in the two
designs, and 14 ``table_wait`` trials and 3 with both resets had another outcome in the same row. The clock then ran at
7.272 ns and slipped against ``cfg_clk`` through the run. A trial that ended at another time in the two designs therefore
moved every later trial to another clock relation, and with it the sweep started before the request. With the edges placed
from the start of the run and the sweep started at a fixed cycle, these trials are gone.

.. list-table:: Trials at 7.2727 ns that differ between release 1.2 and release 1.3, before and after
   :header-rows: 1

   * - difference
     - earlier runs
     - these runs
   * - another phase row
     - 172 (and 8 with both resets)
     - none
   * - another outcome in ``table_wait``
     - 14 (and 3 with both resets)
     - none
   * - another outcome in ``acted`` and ``ack_seen``
     - 2,693
     - 2,860

Release 1.2 at 7.2727 ns
------------------------

Release 1.2 lands a write twice at 7.2727 ns. Of the 2,280 write trials (``GAIN_START`` and ``TABLE_DATA``) with ``rst_n``
alone whose reset falls in ``acted`` or ``ack_seen``, 1,156 landed twice.

.. list-table:: Writes landed twice by release 1.2 at 7.2727 ns, all four phases
   :header-rows: 1

   * - row
     - reset length
     - host delay
     - offsets
   * - ``acted``
     - 3 and 4
     - 0 and 4
     - 8 to 21 for ``GAIN_START``, 11 to 32 for ``TABLE_DATA``
   * - ``acted``
     - 40
     - 0 and 4
     - 8 to 10 for ``GAIN_START``, 11 to 15 and 19 to 21 for ``TABLE_DATA``
   * - ``ack_seen``
     - 3 and 4
     - 4 ``cfg_clk`` cycles
     - 19 to 32 for ``GAIN_START``, 22 to 41 for ``TABLE_DATA``

With a host that lowers ``reg_req`` at the next edge, no write landed twice in ``ack_seen``. In every case the write landed
before the reset and again after it, and the second landing came after the host had seen ``reg_ack`` in 573 trials. The
host never waited past the bound, and every transfer completed. A request met in ``not_seen`` landed once after the reset,
where the table of release 1.2 gave no landing.

Netlists
--------

``make -j4 reset-transfer-netlists`` passed all 16 runs, on ``build/s160/synth/tfa_top.v`` (SHA-256 41b6e0be...6e12f) and
on ``build/s160/final/tfa_top.v`` of the release-1.3 layout (SHA-256 4940ec8a...7aa6), on Sun Dec 27 2026 from 01:03 and
01:20 UTC.

Each netlist gives the same phase row as ``s160/rtl`` in every trial, and the same outcome in every trial but 528. These are
``TABLE_DATA`` reads cut in ``table_wait``, which the RTL counts as two accesses and the netlist as one, because the access
cut by the reset raises no acknowledge.

.. list-table:: Netlist runs, both periods and four phases each
   :header-rows: 1

   * - netlist
     - runs passed
     - trials
     - other row than the RTL
     - other outcome than the RTL
   * - synthesis
     - 8 of 8
     - 28,760
     - none
     - 528 (reads in ``table_wait``)
   * - final layout
     - 8 of 8
     - 28,760
     - none
     - 528 (reads in ``table_wait``)

Not run
-------

The bench asserts ``rst_n`` at a falling edge of ``clk`` only, so a read acknowledged at the edge at which the core's reset
is asserted, which can return undefined data, is not exercised, and any such read would fail as wrong read data. A reset of
``cfg_rst_n`` alone is not run, nor both resets with ``cfg_rst_n`` later than 2 cycles after ``rst_n``. Only the two ends
of the ``clk`` range, four ``cfg_clk`` phases and reset lengths of 3, 4 and 40 cycles are run. In the netlists a landing
is taken from the acknowledge and the core's reset from a model, not from the design's own strobe and reset.
