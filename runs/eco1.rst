ECO 1: abort-cause registers on the release-1.0 layout
======================================================

The ECO adds ``ABORT_CAUSE`` and ``ABORT_LEVEL`` (``doc/eco_abort_cause.rst``) to the signed-off release-1.0 layout. It is
the scripted stage ``make eco`` (``flow/eco.mk``): six saved databases from ``build/eco1/1_cones.odb`` to
``6_route.odb``, then the main flow's final step and GDS. It runs in about two minutes at 8 threads, and two runs from a
clean ECO build gave the same final DEF to the byte. Every start cell stays where it was.

What the stage changes
----------------------

.. list-table::
   :header-rows: 1

   * - step
     - result (final run)
   * - cones of the 232 new registers and gates from the resynthesized netlist
     - 953 cells (230 flops, 2 gates, 721 logic cells), 112 cone nets found in the start layout and reused
   * - ``tfa_cause_read`` synthesized alone, ORed into the 32 ``xfer_rdata`` data pins
     - 75 cells; the release read multiplexer is kept and nothing goes dead
   * - one buffer beside the driver of each start net that gains new loads
     - 117 nets, among them ``beat_*``, ``compare_hit``, ``trip`` and ``armed``
   * - scan
     - 230 new flops into chains 0 to 6 (26 to 34 each), chains of 1,731 to 1,740 flops
   * - clocks
     - 32 gate copies, 46 buffers below them, 91 free-running flops behind 14 buffers, 16 new leaves below 7 new
       branches at the level of the release gates
   * - repair, routing
     - slew, fanout, setup (0.5 ns margin on new cells) and hold; 1,811 nets touched by the router, no marker

On the way
----------

The first run took the whole fan-in cone of ``u_regs.xfer_rdata`` from the resynthesized netlist, as the plan then said.
Synthesis had rebuilt the read multiplexer, so little of it matched the layout: 2,201 cells were added and the 896 gates of
the release multiplexer went dead. Sign-off failed the goal ``cells_added`` (at most 2,000), the frozen placement (896
removed cells) and setup at the slow corner (-0.062 ns, ``u_reg_port.xfer_addr[2]`` to ``u_regs.xfer_rdata[15]``, on the
copied multiplexer). The plan's review (``doc/design_review.rst``, E-2) had found the same cell count. The RTL patch was
changed so that the cause words come from a unit of their own, ORed after the kept multiplexer. That gave 1,321 cells, none
removed, and 0.435 ns of setup.

The same review found that the cause registers cleared one cycle before ``drv_abort`` fell (E-1). The patch now delays the
clear like the drive, and ``VALID`` follows ``drv_abort``.

With the new loads hung directly on their start nets, the compare group of the hazard paths fell from 0.704 ns to
0.489 ns at the slow corner, and the clock skew rose from 0.470 ns to 0.532 ns (new pins on release leaves made release
flops later). The isolation buffers brought the compare group to 0.617 ns; the worst path is ``beat_slot[1]`` to
``compare_hit[1]``, whose driver sees one 4 fF buffer more, and the slightly slower slews of the 98 beat registers spread
through the compare logic. New leaves below new branches brought the skew to 0.498 ns.

The first sign-off trial then found 690 nets with partial parasitics. The new flops were named without the escaped
brackets with which the layout stores every release register, so the parasitics named pins that the netlist did not have.
The same trial stopped in the RTL reader, because the ECO's design file lacked ``tfa_cause_read.sv``. With both fixed, a
second trial failed the clock slew: 180 ps at the typical corner against 150 ps on eight ``sample_q`` flops that one gate
copy drove without a buffer. Every new gate now has a buffer of at least ``sg13g2_buf_4`` below it, and clocks, slack and
electrical passed (setup 0.417 ns, hold 0.062 ns, skew 0.496 ns).

Before and after
----------------

The figures are those of the sign-off runs of ``runs/release-1.1.rst`` (both layouts signed off in one clean checkout),
except the hazard groups, skew and insertion delay, which come from the own checks and ``make eco-integration-figures``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO
   * - setup slack, slow / fast (ns)
     - 0.887 / 2.412
     - 0.417 / 2.408
   * - hold slack, slow / fast (ns)
     - 0.293 / 0.061
     - 0.303 / 0.062
   * - hazard groups, worst setup slow (compare group)
     - 0.704 ns
     - 0.617 ns
   * - hazard groups, worst hold fast (``res_ready``)
     - 0.121 ns
     - 0.127 ns
   * - clock skew, slow / fast
     - 0.470 / 0.230 ns
     - 0.496 / 0.242 ns
   * - ``clk`` insertion delay at the registers, mean, slow / fast
     - 1.279 / 0.532 ns
     - 1.286 / 0.534 ns
   * - cells added, removed, moved, resized
     - 
     - 1,453, 0, 0, 0
   * - nets rerouted (sign-off)
     - 
     - 2,335
   * - power in the streaming window / IR drop
     - 95.26 mW / 0.065%
     - 96.55 mW / 0.065%

Not checked
-----------

The release sinks' clock arrival moved by up to 0.043 ns (268 of 13,668 clock pins by more than 0.03 ns), and the lane
enable and broadcast groups lost 0.061 and 0.086 ns at the slow corner through the same clock shifts and rerouted
neighbours; these were measured but not analysed path by path. The router rerouted some release nets next to the edits,
including clock nets; the held-net method that would keep every release wire was not tried.
