Port mends of releases 1.0 to 1.5
=================================

Four defects at the ports broke rules of ``doc/interface.rst`` and ``doc/plan.rst`` with legal input, in every release
as signed off up to commit ``01779ba``:

- ``START`` in the same ``CONTROL`` write as ``ABORT_CLEAR`` was lost after an over-limit beat 4 or 5 cycles before the
  write. ``tfa_regs`` issued ``START`` in ``w + 1``, and the first cycle of the abort that the same write ends
  (``abort_event`` in ``w + 1`` or ``w + 2``) dropped it in ``tfa_sweep``.
- A ``CHANNELS`` write while a frame's estimates streamed could give one harmonic test the fundamental of one control
  channel and the harmonics of another, because ``tfa_dwell`` decoded the live field for every estimate and for the
  compressor's pair.
- A core reset asserted near the ``clk`` edge of a table access could write the held data into a third entry. The
  registers that form the table SRAMs' ``A_MEN``, ``A_WEN``, ``A_REN`` and ``A_ADDR`` had the asynchronous core
  reset, so their bits could clear inside the macros' setup window in any mixture. The same cause let a register read
  acknowledged at the edge of the reset carry a mixture of old and cleared bits (review row T-3).
- In releases 1.0 to 1.2 a write made before a core reset alone landed again after it, because the request
  synchronizer and the acknowledge were cleared by the reset.

Commit ``ae7826b`` mends all four in the RTL of every release (``rtl``, ``eco/rtl.patch``, ``pwr1/rtl.patch``,
``s160/rtl`` and ``l6/rtl``): ``START`` with ``ABORT_CLEAR`` is issued in ``w + 3``, the control channel is taken once
per frame at its first estimate, the table SRAMs' registers are reset at ``clk`` edges by ``rst_n`` taken through a
second two-flop synchronizer, register reads are acknowledged one cycle after their capture and not across a core
reset, and releases 1.0 to 1.2 take release 1.3's handshake. ``rst_n`` gets an input delay of 0 against ``clk`` in the
functional constraints, so that the new synchronizer's D pin is a timed endpoint (the first placement stopped on it as
an unconstrained endpoint).

A defect of the mend itself
---------------------------

The first reset-transfer runs on the mended RTL found ``TABLE_DATA`` reads with wrong data: 12 to 18 trials per run
at ``cfg_clk`` phase 0, all in ``table_wait``. The quarter-wave table's read stage enable (``access_read`` in
``tfa_sine``) still had the asynchronous reset, so a read acknowledged in the cycles before the clocked reset took
effect never loaded its data. Commit ``31d145f`` moves that enable to the clocked reset, as the sweep table's already
was. The same runs failed register reads that the core makes again after the reset, which the mend intends; the
bench (``tests/reset_transfer_tb.sv``) now allows a register read made once before and once after the reset, and takes
the interface's new transfer bound (7 ``cfg_clk`` plus 5 ``clk`` cycles, from 8 ``cfg_clk`` plus 3 ``clk``).

Tests before and after
----------------------

Each test has a self-test target that runs it on the sources of ``01779ba`` (``git archive`` plus the patches) and must
see it fail. The mended results are from the sources of ``31d145f`` in the working build, on Mon Dec 28 2026.

.. list-table::
   :header-rows: 1

   * - test
     - signed-off sources (``01779ba``)
     - mended sources
   * - ``make start-clear``: over-limit beat at each offset from ``w - 12`` to ``w + 2`` around ``START`` with
       ``ABORT_CLEAR``
     - FAIL on 1.0, 1.1, 1.2, 1.3 and 1.5: 13 of 15, offsets ``w - 5`` and ``w - 4`` (sweep not started)
     - PASS, 15 of 15 on each
   * - ``make ctrl-channel``: ``CHANNELS`` written at each cycle of a range around the tested frame's estimates
     - FAIL on each: 70 of 402 trials (342 at six lanes) with mixed channels
     - PASS, no miss
   * - ``make table-reset``: core reset in 0.1 ns steps around table transfers, SRAM pins watched between edges
     - FAIL on each: 840 of 868 trials with a pin change between edges
     - PASS, 868 of 868 on 1.0 to 1.5
   * - ``make check-table-fanin-*``: registers with an asynchronous clear in front of the table SRAMs' pins
     - FAIL on each synthesized netlist: 26 of 43 registers
     - PASS, 0 of 43, on the synthesized and final netlists of 1.0 to 1.5
   * - ``make read-reset``: core reset in 0.1 ns steps around every edge of register reads, five ``cfg_clk`` phases
     - FAIL: 42 of 14,322 trials (1.0 to 1.2), 330 of 15,810 (1.3, 1.5) acknowledged with data captured within 1 ns of
       the reset
     - PASS: 15,996 trials (1.0 to 1.2) and 18,600 (1.3 to 1.5), none
   * - ``make reset-transfer-1.0`` to ``-1.2``: core reset at every ``clk`` offset of register and table transfers
     - FAIL on each: 3,794 of 28,760 trials broken, 1,237 of them with an acknowledged write landing again; the
       ``GAIN_START`` case fails 108 of 108
     - PASS, 8 of 8 runs each, no broken trial; the ``GAIN_START`` case passes 108 of 108
   * - ``make check-reset-transfer reset-transfer-netlists`` (release 1.3, RTL and both netlists),
       ``reset-transfer-area1``, ``reset-transfer-l6`` and ``reset-transfer-l6-netlist``
     - not rerun on these sources; release 1.3 already had the handshake
     - PASS, 24 of 24 runs (1.3), 4 of 4 (1.4 final netlist), 4 of 4 each (1.5 RTL and final netlist)
   * - ``make check-reset-sync``: the clocked reset at the second edge after the pin, the pin in test mode
     - not run (the synchronizer is new)
     - PASS on both files; its self-test with the clocked reset taken from the pin finds 3 errors

The by-register check of the table test, made by hand on releases 1.0 and 1.3, gave each of the nine mended register
groups back its asynchronous reset, and a clear to ``table_we_q``, in turn: every one of the 18 mutants failed the test
(60 to 840 trials each).

Other checks on the mended sources: ``make s160-equiv-units`` proved the five units that release 1.3 changed for
timing equivalent to release 1.2 with no difference expected, ``make check-s160-lockstep`` (seeds 1 to 4, 600,000
``clk`` cycles each, core resets inside transfers as well) and ``make check-pwr1-lockstep`` found every output equal,
and ``make check-reset-start``, ``check-l6-tests``, ``l6-bench`` and ``check-l6-budget`` passed.

Release 1.1
-----------

``make eco`` on the new release-1.0 layout stopped in its clock step::

   new branch eco1_clk_branch1 on clknet_2_0_0_clk beside clkbuf_5_1__f_clk: 3 leaves, 16 clock pins
   Error: eco_clocks.tcl, 335 trunk clknet_2_0_0_clk has no room for a new branch

The step hangs the new clock pins below branches whose gate leaves arrive between 0.975 and 1.08 ns, a window taken
from the first release-1.0 tree; on the new tree one trunk in that window had room for one branch. Release 1.1 is
therefore laid out anew by the release-1.0 stages, as release 1.2 is (``make eco1-gds``), and its sign-off
configuration holds ports, pins, pin order and outline to release 1.0 instead of the placement and the ECO's cell
counts. The ECO's scripts stay in the tree, outside the build and CI; they run at commit ``01779ba``.

Layouts
-------

Every release was laid out from its RTL with its own settings, unchanged, in the working build (3 threads, release 1.4
with 4 and again with 3, to the same DEF). Figures of the flow's final timing (slow corner setup, fast corner hold)
and of the global route:

.. list-table::
   :header-rows: 1

   * - release
     - setup (ns)
     - hold (ns)
     - global route overflow
     - skew with gates, slow / fast (ns)
   * - 1.0
     - 0.844
     - 0.040
     - 5 tracks on 5 edges
     - 0.561 / 0.286
   * - 1.1
     - 0.793
     - 0.026
     - 1 on 1
     - 0.504 / 0.212
   * - 1.2
     - 0.814
     - 0.054
     - 1 on 1
     - 0.505 / 0.226
   * - 1.3
     - 0.183
     - 0.066
     - 2 on 2
     - 0.449 / 0.202
   * - 1.4
     - 0.178
     - 0.046
     - 8 on 8
     - 0.474 / 0.212
   * - 1.5
     - 0.185
     - 0.052
     - 2 on 2
     - 0.491 / 0.218

The skews come from ``make checks`` and its prefixed forms on the final layouts. Detailed routing left no violation in
any release. The period scripts give the first path with logic 0.183 ns (release 1.3, ``u_drive``), 0.234 ns (1.4,
``u_dwell``) and 0.333 ns (1.5, ``u_sine``), and the sweep table's read data 0.224, 0.179 and 0.185 ns. Every own
check passed on every layout: scan shift through all chains, skew, top metals, four-state reset, hazard paths, the
LEF pins against the previous release, and the floorplan and scan targets on the final DEFs of releases 1.3 to 1.5.

The first layouts of the mended RTL, made before ``31d145f``, stopped at global placement because the new
synchronizer's D pin was an unconstrained endpoint; the input delay on ``rst_n`` mended it. A first sign-off run of
release 1.5 was killed by the kernel for lack of memory, beside release 1.3's run and the own checks, and was run
again; from then on at most two sign-off runs went side by side, with nothing heavy beside them.

Sign-off
--------

Each configuration was run once with ``signoff run signoff/NAME.toml --out build/signoff/NAME --record``, at most two
side by side, from 03:45 to 09:53 UTC on Mon Dec 28 2026; the views they compare were committed after each passed.

.. list-table::
   :header-rows: 1

   * - release
     - configuration
     - verdict
     - setup / hold (ns)
     - power (mW)
     - lines / branches (%)
     - mutants, all / control (%)
   * - 1.0
     - ``signoff/tfa.toml``
     - PASS, 30 checks (not applicable: frozen, levels, faults, record)
     - 0.977 / 0.031
     - 94.20
     - 99.7 / 97.7
     - 90 / 85
   * - 1.1
     - ``signoff/tfa_eco1.toml``
     - PASS, 31 checks (not applicable: levels, faults, record)
     - 0.981 / 0.031
     - 95.54
     - 99.7 / 97.8
     - 90 / 85
   * - 1.2
     - ``signoff/tfa_pwr1.toml``
     - PASS, 31 checks (not applicable: levels, faults, record)
     - 1.057 / 0.063
     - 76.72
     - 99.9 / 96.4
     - 90 / 80
   * - 1.3
     - ``signoff/tfa_s160.toml``
     - PASS, 31 checks (not applicable: levels, faults, record)
     - 0.232 / 0.052
     - 92.39
     - 99.9 / 96.1
     - 87 / 80
   * - 1.4
     - ``signoff/tfa_area1.toml``
     - PASS, 31 checks (not applicable: levels, faults, record)
     - 0.210 / 0.062
     - 91.30
     - 99.9 / 96.1
     - 87 / 80
   * - 1.5
     - ``signoff/tfa_l6.toml``
     - PASS, 31 checks (not applicable: levels, faults, record)
     - 0.237 / 0.064
     - 124.51
     - 99.9 / 96.1
     - 87 / 85

No run had a failing check. The run of release 1.2 was killed by the kernel for lack of memory beside release 1.4's,
after its first 20 checks had passed, and was started again alone at 08:44; that run passed. The release run (``make release``, the record included) was not made for the new layouts,
and no clean-checkout ``make signoff`` was run.
