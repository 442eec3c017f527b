Abort-cause ECO
===============

Release 1.1 adds two read-only registers that tell the host which channels started the current abort and by how much. The
change was made as an ECO on the signed-off release-1.0 layout: the release-1.0 RTL, testbench, model and flow scripts
stay as they are, and the changes are patches in ``eco/`` that the build applies to a copy. The ECO stages built release
1.1 up to commit ``01779ba``. With the port mends, release 1.0 has a new layout, and release 1.1 is laid out anew from
the patched copy by the release-1.0 stages (``make eco1-gds``); this document describes the ECO as it was made.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - contents
   * - 0x17
     - ``ABORT_CAUSE``
     - 31, 15:0
     - bit 31 ``VALID``; bit ``ch`` is set for each channel that was over its limit in the beat that started the abort
   * - 0x18
     - ``ABORT_LEVEL``
     - 23:0
     - the largest ``|x|`` among those channels' samples in that beat (0x800000 for -2^23)

Both registers load at the ``clk`` edge at which the drive takes a trip, from the beat of that trip. That is the edge at
which ``drv_abort`` rises, or, for a beat that meets an ``ABORT_CLEAR`` write, the edge at which a new ramp starts while
``drv_abort`` stays high. They hold through the ramp and after it. An ``ABORT_CLEAR`` write clears them at the edge at which
``drv_abort`` falls, and a core reset clears them at once, so ``VALID`` equals ``STATUS.ABORTED`` in every cycle. Over-limit
beats that the drive does not take change nothing. Writes to either address are ignored.

Logic
-----

A new unit, ``tfa_abort_cause``, runs beside the abort pipeline and adds nothing in series with it. It taps four signals:
the registered beat (``beat_data``, ``beat_slot``, ``beat_valid``), the compare stage's per-channel hits
(``u_abort.compare_hit``, now a port), and the drive's take strobe (``take = trip & armed``, now the port ``abort_take`` of
``tfa_drive``).

.. list-table::
   :header-rows: 1

   * - edge (beat at the pins in cycle p)
     - abort pipeline
     - side pipeline
   * - p+1
     - input register
     - none
   * - p+2
     - ``compare_hit``
     - ``sample_q``, ``slot_q`` (96 + 2 flops, clock gated by ``beat_valid``)
   * - p+3
     - ``reduce_hit``
     - ``level_reduce``, ``hit_reduce``, ``slot_reduce``: magnitude of each hit channel, largest of four (30 flops)
   * - p+4
     - ``middle_hit``
     - ``level_middle``, ``hit_middle``, ``slot_middle`` (30 flops)
   * - p+5
     - ``trip``
     - ``level_trip``, ``hit_trip``, ``slot_trip`` (30 flops)
   * - p+6
     - ``drv_abort`` rises
     - ``cause_valid``, ``cause_channels``, ``cause_level`` (41 flops, clock gated by take, the delayed clear or reset)

The side stages of reduce, mid-die and east have the same depth as the abort pipeline, so the values at the east stage belong
to the beat whose trip is present. The clear pulse of ``tfa_regs`` is delayed by one flop (``clear_taken``), as the drive
delays it (``clear_seen``), and a take at the same edge wins over it, as it does in the drive. The cause registers therefore
follow ``drv_abort`` exactly.

The release read multiplexer of ``tfa_regs`` reads 0 at 0x17 and 0x18, so it is kept as it is. A new unit,
``tfa_cause_read`` (``u_regs.u_cause_read``), forms the cause words from the address and the cause registers, and they are
ORed into the held read data after the multiplexer. They read 0 while a table access is pending
(``sine_tbl_req`` or ``sweep_tbl_req``), so table data is never mixed with them. Every input of ``tfa_cause_read`` is a
register output of the layout.

Registers whose next-state function changes, and which the ECO therefore takes from the resynthesized netlist:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - change
   * - ``u_abort_cause.*``
     - 231
     - new
   * - ``u_regs.xfer_rdata[31:0]``
     - 32
     - release next state ORed with ``u_regs.u_cause_read.cause_read``

Every other register keeps its next-state function, and the ECO netlist is proved equivalent to the patched RTL.

Timing, crossings, scan and clocks
----------------------------------

The abort path keeps its six stages and its 6-cycle latency, and it has no exception. Its nets gain loads only: one flop
input on each ``beat_data`` and ``beat_slot`` bit, a gate enable on ``beat_valid``, the magnitude selects on each
``compare_hit`` bit, and a new gate on ``u_abort.trip`` and ``u_drive.armed``, whose AND (``take``) is not a net of the
release layout. The compare group has the least slack of the hazard paths (0.704 ns at the slow corner in release 1.0),
and ``u_abort.trip`` has 0.766 ns to ``u_drive.next_ramp``. The new loads on these nets are placed beside their drivers or
isolated by one buffer at the driver, and the hazard report and the paths from ``trip``, ``armed``, ``compare_hit`` and
``beat_*`` are compared before and after the ECO at both corners.

The new registers are in the ``clk`` domain. The host reads them through the held read data ``u_regs.xfer_rdata``, which
crosses into ``cfg_clk`` under the existing qualified crossing, so no crossing is added.

Every new flop is replaced by its scan twin and inserted into one of the chains 0 to 6 near it, spread so that those chains
stay within the 5% balance of the floorplan check (release 1.0: 1,705 or 1,706 flops each). The scan enables of the new flops
and gates are taken from the ``scan_en`` buffer tree without exceeding its fanout of 8. Full scan holds, and the scan shift
check runs through every chain. Each new clock gate gets test enable ``scan_en`` like every other gate. The gates are copied
into groups of at most 8 nearby sinks, as the main flow does. The release tree drives its gates ahead of its leaves (gate
clock pins at 0.98 to 1.22 ns, registers at 1.18 to 1.45 ns at the slow corner), so the new gates hang on new leaves below
new branch buffers beside the release branches whose gate leaves lie at that level, with a buffer below each gate. The
free-running new flops sit behind a buffer that stands where a gate would, so they arrive with the gated flops around them.
No new pin hangs on a release leaf. The skew check covers the new pins.

Meetings
--------

The interface states the outcome of each meeting, and the testbench checks each on the exact cycle:

- a beat that starts a new abort at each offset around an ``ABORT_CLEAR`` write, as for the abort itself;
- a read of either register in the cycle in which the registers load, which returns the value from before the load;
- a core reset alone during an abort, which clears both registers;
- a configuration reset alone during an abort, which leaves both registers unchanged.

Layout steps
------------

The ECO is one scripted stage on the release-1.0 final database, repeatable at a pinned thread count:

#. synthesize the patched RTL copy with the release-1.0 synthesis script and settings;
#. take the fan-in cones of the new registers from that netlist into the database, matching registers, ports and SRAM pins
   by name, and connect them at those boundaries, reusing a start gate where one computes the same function of the same
   nets;
#. synthesize ``tfa_cause_read`` alone, insert its cells, and put an OR between the release multiplexer and each
   ``xfer_rdata`` D pin;
#. remove the gates that no longer drive anything (none are expected);
#. remove the fill, place the new cells near the cells they connect to with every start cell held in place, and legalize;
#. swap the new flops for their scan twins and insert them into the nearest chain;
#. split the new clock gates and hang the new clock pins on leaves of the existing tree;
#. repair slew, capacitance, fanout, setup and hold on the new nets only;
#. route incrementally, then fill, extract at three corners, and write the GDS and the hand-off views.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - 2,000 at most
     - about 950 cells of the new cones (231 flops, 2 gates, about 700 logic cells beyond those reused), about 130 for
       ``tfa_cause_read`` and the 32 ORs, about 100 gate copies and clock buffers, and up to about 400 repair and hold
       buffers
   * - ``cells_moved``
     - 0
     - every start cell is held in place
   * - ``nets_rerouted``
     - 5,000 at most
     - about 1,300 new nets, about 900 start nets that gain loads at the cone boundaries, about 230 scan links split, and
       the neighbours that the router moves

The release-1.0 outline, pins, pin order, placement and ports are frozen against the release-1.0 final database. No start
cell may move or leave, apart from fill cells where new cells are placed.
