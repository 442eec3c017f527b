Register transfers met by a core reset
======================================

The testbench ``tests/reset_transfer_tb.sv`` places a reset of ``rst_n`` at every ``clk`` cycle of a register transfer and
compares the outcome with the table "Reset during a register transfer" under "Resets" in the interface manual. It drives
``tfa_top`` alone, with its own four-phase host on ``cfg_clk`` (20 ns), and runs the RTL or a netlist of any release.
Releases 1.0 to 1.5 share one register handshake, so every release must show the same outcomes.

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

The bound on the host's wait is the transfer time under "Register port", 7 ``cfg_clk`` cycles plus 5 ``clk`` cycles, plus
L + 2 + 32 ``clk`` cycles for a reset of L cycles, its synchronizer and a table wait. It
applies to the wait for ``reg_ack`` high and, less the host's own delay, for ``reg_ack`` low. A wait of 400 ``cfg_clk``
cycles ends the transfer as never acknowledged.

Every release must show the following in each trial. With ``rst_n`` alone, an acknowledged write never lands after the
host has seen ``reg_ack``, a request raised during the reset lands exactly once, and every transfer lands and completes.
A transfer is made twice only in ``table_wait``, where the reset may end a table access that is then made again, or
as a register read whose data the core held but had not acknowledged when the reset came, which the core reads again
after it. No transfer is made more than twice. With both resets and ``cfg_rst_n`` at most 2 ``clk`` cycles after
``rst_n``, nothing lands after the resets. In every trial the read data is legal and the wait stays within the bound.

With ``+expect=spec`` the bench fails a trial that breaks one of these rules. A register read made once before the reset
and once after it is allowed in any row. The last line is ``RESET_TRANSFER PASS`` or ``RESET_TRANSFER FAIL``
with the counts, or ``RESET_TRANSFER DONE`` with ``+expect=none``.

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``reset-transfer-1.0``, ``reset-transfer-1.1``, ``reset-transfer-1.2``
     - the RTL of release 1.0 (``rtl``), 1.1 (``build/eco1/src/rtl``) and 1.2 (``build/pwr1/src/rtl``), both periods,
       four phases, ``+expect=spec``, and the ``GAIN_START`` case of the read-reset bench (``tests/read_reset_tb.sv``):
       a write met by a 3-cycle reset of ``rst_n`` alone from the cycle after the access, with the host still holding
       ``reg_req``, after which ``GAIN_START`` must read its reset value. Every run must pass
   * - ``reset-transfer-s160``
     - ``s160/rtl``, both periods, four phases, ``+expect=spec``; every run must pass. ``check-reset-transfer`` runs it,
       and ``make ci`` and ``signoff-1.3`` run ``check-reset-transfer``
   * - ``reset-transfer-netlists``
     - ``build/s160/synth/tfa_top.v`` and ``build/s160/final/tfa_top.v`` with the kit's cell and SRAM models, as for
       ``reset-transfer-s160``; ``signoff-1.3`` runs it. A netlist is never built by these targets
   * - ``reset-transfer-area1``
     - the final netlist of release 1.4 at 6.25 ns, four phases, ``+expect=spec``
   * - ``reset-transfer-r12``, ``reset-transfer-first``
     - release 1.2 RTL, and ``s160/rtl`` of commit f06dc36 (release 1.3 with the handshake that clears its
       acknowledge with the core reset), both periods, four phases, ``+expect=none`` and ``+expect=spec``
   * - ``reset-transfer-table``
     - the outcome table by phase row, and the trials in which release 1.2 or commit f06dc36 gives another phase row or
       another outcome than release 1.3, in ``build/resetxfer/table.txt``
   * - ``check-reset-transfer-selftest``
     - ``s160/rtl`` with the request synchronizer given back its core reset, and commit f06dc36 at 6.25 ns, must both fail
       on a write acknowledged before the reset that lands again
   * - ``reset-transfer-signed-selftest``
     - the sources of releases 1.0 to 1.2 as signed off (commit 01779ba), whose handshake clears the acknowledge with
       the core reset; every transfer run must fail on an acknowledged write landing again, and every ``GAIN_START``
       run must fail

An RTL run takes about 15 s with 4 threads, and a netlist run about 1 minute. In a netlist the access strobe and the core's
synchronized reset have no name, so a landing is counted as a rise of ``u_regs.xfer_ack``, sampled at the falling edge of
``clk``, and the reset is modelled from ``rst_n`` with two flops. ``RESET_TRANSFER_NETLIST_PLUSARGS`` (for example
``+kinds=write_table +offset_step=2``) shortens the netlist runs.

Results
-------

The runs below were made on Mon Dec 28 2026 from the sources of commit ``31d145f``, in the working build. A run at 6.25 ns
holds 3,742 trials and one at 7.2727 ns 3,448.

.. list-table:: Runs with ``+expect=spec``
   :header-rows: 1

   * - target
     - design
     - runs passed
   * - ``reset-transfer-1.0``, ``-1.1``, ``-1.2``
     - RTL of releases 1.0, 1.1 and 1.2, both periods, four phases, and the ``GAIN_START`` case
     - 8 of 8 each, and the case at every edge of its repeat
   * - ``reset-transfer-s160``
     - RTL of release 1.3
     - 8 of 8
   * - ``reset-transfer-netlists``
     - synthesized and final netlists of release 1.3
     - 16 of 16
   * - ``reset-transfer-area1``
     - final netlist of release 1.4, 6.25 ns
     - 4 of 4
   * - ``reset-transfer-l6``, ``reset-transfer-l6-netlist``
     - RTL and final netlist of release 1.5, 6.25 ns
     - 4 of 4 each

No trial broke a rule. Releases 1.0 and 1.3 give the same outcome in every phase row, summed over the four phases for
``rst_n`` alone:

.. list-table:: Landings with a reset of rst_n alone, releases 1.0 and 1.3
   :header-rows: 1

   * - period (ns)
     - ``not_seen``
     - ``table_wait``
     - ``acted``
     - ``ack_seen``
     - ``after``
   * - 6.25
     - 6,760 once, 96 twice
     - 288 once, 384 twice
     - 3,570 once
     - 2,946 once
     - 276 once
   * - 7.2727
     - 6,580 once, 96 twice
     - 288 once, 96 twice
     - 3,060 once
     - 2,784 once
     - 336 once

The transfers made twice in ``not_seen`` are register reads whose data the core held when the reset came; the core read
them again after it. A ``TABLE_DATA`` access cut by the reset in ``table_wait`` wrote the entry or not, and was then made
again at entry 0, as the table allows. No trial landed no write, returned wrong read data or waited past the bound.

``reset-transfer-signed-selftest`` ran the same test on the sources of releases 1.0 to 1.2 of commit ``01779ba``: each
release broke the rules in 3,794 of 28,760 trials, 1,237 of them with an acknowledged write landing again, and its
``GAIN_START`` case failed at every edge. ``check-reset-transfer-selftest`` found its planted fault.

Not run
-------

The bench asserts ``rst_n`` at a falling edge of ``clk`` only. A reset near the edge at which a register read's data is
held is the subject of ``make read-reset`` (``tests/read_reset_tb.sv``). A reset of ``cfg_rst_n`` alone is not run, nor
both resets with ``cfg_rst_n`` later than 2 cycles after ``rst_n``. Only the two ends of the ``clk`` range, four
``cfg_clk`` phases and reset lengths of 3, 4 and 40 cycles are run. In the netlists a landing is taken from the
acknowledge and the core's reset from a model, not from the design's own strobe and reset.
