First routed database
=====================

Run ``route3`` took the scan-stitched placement (``build/place/6_scan_stitch.odb``, from the RTL and constraints of
``4561f00``) through ``make cts route final gds`` with the settings now in ``flow/stages.mk``: ``CTS_MAX_SLEW`` 0.15 ns,
``CTS_MAX_SKEW`` 0.25 ns, ``HOLD_SLACK_MARGIN`` 0.1 ns, a routing layer adjustment of 0.3 and repairs at the slow and
fast corners in both modes. A rerun after ``make clean-backend`` gave the same reports, and a third run from the same
placement the same DEF and netlist, byte for byte. The settings were chosen in ``route-clock-slew.rst`` and
``route-hold-margin.rst``. On 8 threads the stages took 40 s to the clock tree, 17 s to route, 37 s for the final views
and 6 s for the GDS.

Stages
------

Slack is the worst over the scenes of the stage (func and shift at slow and fast, and at typical in the final stage).
The final stage times the extracted parasitics, with the capacitance of the nominal rules scaled by 1.12 at the slow
corner and 0.88 at the fast one. Area is the design area as the router reports it, macros included.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - overflow
     - router markers
     - area (um2)
   * - repair after placement, ideal clocks
     - 0.493
     - -0.580
     -
     -
     - 1,563,014
   * - clock tree and repair
     - 0.878
     - 0.100
     -
     -
     - 1,595,432
   * - global route and repair
     - 0.755
     - 0.100
     - 0
     -
     - 1,600,126
   * - detailed route, extracted
     - 0.662
     - 0.062
     -
     - 0
     - 1,600,131

The repair after placement buffered all ports (152 inputs, 133 outputs) and put 2,586 buffers into 526 nets, the
``scan_en`` tree among them. The tie cells, which placement shares up to 16 loads, now drive 8 at most. The clock tree
of ``clk`` has 11,945 sinks (11,939 flops and 6 SRAMs) and 2,180 buffers. Hold repair added 880 buffers after the tree
and 188 on the global routes. Global routing ended with no overflow after four extra rounds, at 25.5% of the derated
tracks. The detailed route ended with no marker, no antenna violation and no wiring fault
(``build/route/reports/10_detail_route.route.rpt``), with signal wire on Metal2 to Metal5 only.

Clock arrival in func, midway between early and late, and the slowest clock edge at a flop or SRAM, from
``build/final/reports/11_final.sinks.rpt``::

    clk      func_slow    flops 11939 1.430-1.618 srams 6 1.310-1.494 gates 150 0.599-1.341 | skew 0.309 with gates 1.020 | slew 0.185
    clk      func_typ     flops 11939 0.899-1.008 srams 6 0.826-0.935 gates 150 0.382-0.840 | skew 0.182 with gates 0.625 | slew 0.117
    clk      func_fast    flops 11939 0.594-0.671 srams 6 0.554-0.613 gates 150 0.261-0.552 | skew 0.117 with gates 0.410 | slew 0.074

Sign-off
--------

``signoff run signoff/tfa.toml --only slack,electrical`` on ``build/final/tfa_top.def`` took 89 s::

    PASS  electrical   19 of 19 items passed, 88 s
    PASS  slack        42 of 42 items passed, 88 s
    figures: period_ns=7.2727 setup_slack_ns=0.76293 hold_slack_ns=0.054947

The worst setup path runs from ``u_sweep.u_table.u_macro/A_DOUT[44]`` to ``u_sweep.read_data[44]`` at the slow corner, and
the worst hold path from ``u_regs.g_field[5].value_q[9]`` to the scan input of ``u_comp.target[8]`` at the fast corner, in
both modes. The flow's own final timing read setup 0.101 ns lower and hold 7 ps higher than sign-off.

Open
----

- ``check_setup`` on the final layout finds 8 unconstrained endpoints in func, the scan inputs of the first flop of each
  chain. ``constraints/func.sdc`` bounds ``scan_in`` only by ``set_max_delay`` with no input delay, so the arrival has
  no clock. ``make final`` fails on this at ``build/final/constrained``; the final views are written before that check.
- The clock gates lead their registers: at the slow corner a gate's clock pin is up to 1.02 ns ahead of the latest flop,
  against the 0.6 ns skew budget, which counts the gate pins. The largest gate (``u_dwell.u_snap_gate``) drives 1,146
  flops, which at a fanout of 8 takes three buffer levels below the gate. Flops and SRAM clock pins lie within 0.309 ns.
- Not run here: the routing, antenna, DRC, LVS, power and IR checks of sign-off.
