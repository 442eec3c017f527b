Clock gates ahead of their flops
================================

The core clock ``clk`` reaches 150 ``sg13g2_slgcp_1`` gates, each instantiated through ``tfa_clock_gate``. Its skew must
stay within 0.6 ns over every flop, clock-gate and SRAM clock pin at the slow corner. The tree builder balances the
flops below a gate against the ungated ones, so the gate's own clock pin is reached earlier by the delay of the gate and
of the tree below it. With the library's fanout limit of 8, a gate over eight sinks needs two or more buffer levels, and
55 gates drove more than 64 flops (``u_dwell.u_snap_gate`` drove 1,146 through five levels). The flops and SRAMs spread
over 0.32 ns, the gates over 0.78 ns, and the skew with the gates came to 1.08 ns.

Delay below a gate
------------------

The delay from a gate's clock pin to its flops follows the number of cell levels below it. The figures are late arrivals
on the extracted layout at the slow corner, from the final views of the runs named, read per gate by a script outside
the repository.

.. list-table::
   :header-rows: 1

   * - sinks of the gate
     - cell levels below it
     - delay from gate to flops (ns)
     - runs
   * - 1 to 4
     - 0
     - 0.15 to 0.26
     - ``gates-span200``
   * - 2 to 8
     - 1
     - 0.31 to 0.46
     - ``gates-span200``
   * - 14 to 49
     - 2
     - 0.51 to 0.66
     - ``gates-base``, ``gates-split32``
   * - 14 to 220
     - 3
     - 0.58 to 0.87
     - ``gates-base``, ``gates-split32``
   * - 69 to 1,146
     - 4 or 5
     - 0.64 to 0.96
     - ``gates-base``

The tree builder leaves a gate without a buffer only where it has a few sinks close together. Otherwise it puts a buffer
at the root of the gated net and a second level as soon as the net holds two leaves, even when the sinks are compact.
One buffer level below a gate therefore means eight sinks at most, not the 64 that the fanout limit alone would allow.
The flops and SRAMs spread over about 0.3 ns, so the delay below the earliest gate has to stay near 0.3 ns for the total
to meet 0.6 ns.

Gate split
----------

The stage ``6_1_split_clock_gates`` (``flow/split_clock_gates.tcl``) runs after scan stitching and before the repair
after placement. It takes every ``sg13g2_slgcp_1`` clocked from a port in ``CLOCK_GATE_SPLIT_PORTS`` (``clk``) whose
gated net has more than ``CLOCK_GATE_MAX_SINKS`` sinks (8), or whose sinks lie in a box wider plus higher than
``CLOCK_GATE_MAX_SPAN`` (200 um). The sinks are bisected by location into as many parts of nearly equal size as the sink
limit asks, each cut across the longer side of the box, and a part whose box still exceeds the span limit is halved
again. The original gate keeps the first part and its names. Each other part gets a copy named after the original with
``_part`` and a number (``u_dwell.u_snap_gate.u_cell_part12``) on a net named the same way, with the same ``CLK``,
``GATE`` and ``SCE`` nets. Every gate is placed at the centroid of its part and the design is legalized. The copies are
marked as added by the layout (``SOURCE TIMING``), so the floorplan check counts them apart from the synthesized cells.
``build/place/reports/6_1_split_clock_gates.txt`` lists each gate that was split, with its sinks, parts, largest part
and widest part.

The gates of ``cfg_clk`` are left alone. That clock has no skew requirement and 122 flops, and the tree builder keeps
the clock pins of its gates on the port net itself, so ten copies there broke the fanout limit of the port net after the
tree.

The stage's own slack report reads about -16 ns, because the enable and test-enable nets of the copies are not buffered
yet. The repair after placement buffers them and left 0.27 ns of setup slack before the tree, against 0.49 ns without
the split.

Settings
--------

Each run below went from the floorplan to the final views on the same netlist, synthesized from the RTL of ``4561f00``.
``gates-base`` is the flow without the new stage. ``gates-split32`` split by sink count alone at 32 and, made before the
stage was limited to ``clk``, split one ``cfg_clk`` gate too. ``gates-balanced`` replaced the halving of wide parts with
the fewest parts of equal size that all meet the span limit. Skew is the spread of late arrivals over the flop, gate and
SRAM clock pins of ``clk`` in mode func, as ``check-clock-skew`` reads it from the final SPEF.

.. list-table::
   :header-rows: 1

   * - run
     - sink limit
     - span limit (um)
     - gates on clk
     - skew, slow (ns)
     - skew, fast (ns)
     - flops and SRAMs, slow (ns)
     - area (um2)
   * - ``gates-base``
     -
     -
     - 150
     - 1.080
     - 0.441
     - 0.319
     - 1,599,883
   * - ``gates-split32``
     - 32
     -
     - 392
     - 0.867
     - 0.368
     - 0.308
     - 1,608,891
   * - ``gates-split8``
     - 8
     -
     - 1,344
     - 0.601
     - 0.262
     - 0.282
     - 1,636,057
   * - ``gates-span200``
     - 8
     - 200
     - 1,721
     - 0.567
     - 0.252
     - 0.278
     - 1,644,853
   * - ``gates-span150``
     - 8
     - 150
     - 2,012
     - 0.626
     - 0.323
     - 0.392
     - 1,658,510
   * - ``gates-balanced``
     - 8
     - 200
     - 1,905
     - 0.577
     - 0.268
     - 0.294
     - 1,656,089

At a limit of 32 every copy still had two levels below it. At 8 alone, ten parts spread over 250 to 490 um got three
levels, and one of them (``u_input.g_store[2].u_gate.u_cell_part8``) missed the limit by 1 ps. The span limit of 200 um
removed those. At 150 um the gates were no earlier, but the flops spread by 0.39 ns. The latest were those of four-sink
gates that the builder had left with no buffer below: it reached their clock pins as late as a flop, so their flops came
one gate delay after the rest.

The stage keeps 8 sinks and 200 um. ``gates-span200`` against the flow without the split:

.. list-table::
   :header-rows: 1

   * - figure
     - ``gates-base``
     - ``gates-span200``
   * - skew with gates, slow (ns)
     - 1.080
     - 0.567
   * - skew with gates, fast (ns)
     - 0.441
     - 0.252
   * - earliest gate, slow (ns)
     - 0.650 (``u_dwell.u_snap_gate.u_cell``)
     - 0.972 (``u_comp.u_gate.u_cell_part18``)
   * - setup, slow, extracted (ns)
     - 0.662
     - 0.513
   * - hold, fast, extracted (ns)
     - 0.058
     - 0.061
   * - clock buffers of clk
     - 2,180
     - 2,031
   * - hold buffers, tree and global route
     - 874 + 194
     - 345 + 73
   * - area (um2)
     - 1,599,883
     - 1,644,853
   * - router markers
     - 0
     - 0

The 1,571 copies take 48,000 um2, about 3% of the design area. Setup and hold stay met in both modes at the slow,
typical and fast corners. The worst setup path is a lane path of the same kind as before
(``g_lane[2].u_lane.control[5]`` to ``operand_a[48]``, against lane 3 in ``gates-base``). The lines from
``check-clock-skew``:

.. code-block:: text

    gates-base     FAIL skew slow func clk 1.080 ns, limit 0.600 ns
    gates-span200  registers and SRAMs 1.261 to 1.539 ns, spread 0.278 ns
                   clock gates         0.972 to 1.300 ns, spread 0.328 ns
                   pass skew slow func clk 0.567 ns, limit 0.600 ns
                   pass skew fast func clk 0.252 ns, limit 0.600 ns

Commands
--------

Each run used its own folders, with the synthesized netlist taken as it was:

.. code-block:: sh

    D=build/gates/span200
    make -o build/synth/tfa_top.v -o build/synth/area.txt PLACE_DIR=$D/place CTS_DIR=$D/cts ROUTE_DIR=$D/route \
        FINAL_DIR=$D/final STAMPS=$D/stamps final
    make check-clock-skew CHECK_MODES=func CHECK_DEF=$D/final/tfa_top.def SPEF_slow=$D/final/tfa_top.slow.spef \
        SPEF_fast=$D/final/tfa_top.fast.spef CHECK_OUT=$D/checks
    make -o build/synth/tfa_top.v PLACE_DIR=$D/place STAMPS=$D/stamps check-floorplan check-floorplan-selftest
    make check-scan-shift CHECK_DEF=$D/final/tfa_top.def CHECK_NETLIST=$D/final/tfa_top.v \
        SCAN_CHAINS=$D/place/reports/6_scan_chains.txt CHECK_OUT=$D/checks

The other runs added ``CLOCK_GATE_MAX_SINKS`` or ``CLOCK_GATE_MAX_SPAN`` to the first command, and ``gates-base`` ran
before the stage existed.

Checks and gaps
---------------

``check-floorplan`` passes on the split placement, with 89,145 um2 of cells added by the layout, and its self-test fails
every planted fault in its own group. The scan shift simulation of the routed netlist of ``gates-span200`` passes on all
eight chains.

The margin is small. The skew passes by 33 ps, while the spread of the flops and SRAMs alone moved between 0.28 and 0.39
ns from one placement to the next. A tighter register skew from the tree builder is still open, and the skew has to be
measured again after any change to the placement or the tree.

Equivalence of the split netlist is not proved. The project's equivalence job, run on the split placement written as
Verilog against the RTL of ``4561f00``, ended without an answer: the latch of each copy can power up apart from the
original's, and the proof asked for a reset. The same job on the placement without the split passed. Reading the clock
gates as enables, and allowing copied gates as well, still gave no answer, and a run with both resets held for two
cycles had not finished after 30 minutes and was stopped. ``equiv-place`` reads ``6_scan_stitch.v`` and so does not
cover the split. Sign-off was not run on this layout, neither its equivalence nor its clock checks. The checks run with
``CHECK_ON=place`` still read ``6_scan_stitch.def``, the placement before the split.
