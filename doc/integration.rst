Aberaeron-TFA integration
=========================

``tfa_top`` is one flat hard macro in IHP SG13G2 with a single supply pair, ``VDD`` and ``VSS``. It contains 12,004
flip-flops and six SRAMs (four 64x64 state memories, the 256x32 quarter-wave table and the 256x48 sweep table). It runs
on the core clock ``clk`` at 160 MHz and the unrelated configuration clock ``cfg_clk`` at 50 MHz, and routes its
signals on Metal1 to Metal5 with its supply straps and pins on TopMetal1. TopMetal2 is left to the chip. The ports, the
register map and the reset rules are in ``doc/interface.rst``, and the function is in ``doc/plan.rst``. These counts
are those of release 1.3. Release 1.5, the six-lane derivative with 13,721 flip-flops and eight SRAMs (six state
memories and the two tables), is described in "Six-lane derivative of release 1.5", the first section below.

The layout described here is release 1.3, the 160 MHz speed grade of release 1.2 with the same function and pins
(``doc/speed_grade.rst``). Release 1.4, the same design in a smaller outline, is described in "Compact outline of
release 1.4" and differs from release 1.3 only where that section says so. Its final layout is in ``build/s160/final/`` (``make s160-gds``). Pins, outline and straps
are read from ``build/s160/final/tfa_top.def`` by ``scripts/pin_table.py``, and the clock insertion delays by
``scripts/clock_insertion.tcl``. Both run under ``make s160-integration-figures``, and ``scripts/liberty_ports.tcl``
runs under ``make s160-integration-liberty``. All three write to ``build/s160/integration/``. Power, IR drop and the
sign-off clock figures are those of the sign-off run of this layout with ``signoff/tfa_s160.toml``
(``build/signoff/s160/``), and the clock skew and scan figures those of ``make s160-checks``. Every figure in this
manual, in every release, is that of the layout built from the sources of commit ``31d145f``, which carry the port mends
of ``runs/port-mends.rst``.

``make s160-views`` writes the hand-off views of the final layout to ``build/s160/views/`` and reads each back with the
tool that consumes it: the GDS (with the SRAM layouts merged), the LEF, the Liberty views of the slow and the fast
corner, the netlist, the parasitics of each corner (``tfa_top.{slow,typ,fast}.spef``) and the constraints of both modes
(``tfa_top.func.sdc``, ``tfa_top.shift.sdc``). The LEF and the two Liberty views are also committed in ``views/s160/``,
and the sign-off command compares them with the ones just built. The other folders under ``views/`` hold the views of
earlier layouts and must not be mixed with these. The constraints in ``constraints/`` source the sign-off command's SDC
helper (``at_mean_arrival``) and read only where that command is installed. The functional constraints of this layout
are ``constraints/func_s160.sdc``. The written-out copies in ``build/s160/views/`` give every delay as a number against
a named reference pin and need no helper.

Six-lane derivative of release 1.5
----------------------------------

Release 1.5 is release 1.3 with six demodulation lanes instead of four, for a chip whose converters sample faster. The
lanes take one frame every 96 ``clk`` cycles instead of 128, so at 160 MHz the block keeps up with 1.67 MS/s per
channel, against 1.25 MS/s in releases 1.3 and 1.4, and serves converters of up to 1.5 MS/s per channel (one frame
about every 107 cycles). The converter interface is unchanged. A frame is still four beats in slot order, each with its
slot tag on ``smp_slot``, and only the frames may come closer together. A frame whose slot of the frame store is still
held by the lanes is dropped and counted in ``OVERRUN_COUNT``, as in release 1.3 (``doc/interface.rst``, "Sample
beats").

The RTL is that of release 1.3 with the lane count set to six (``doc/six_lanes.rst``). The function, register map,
ports, clocks, modes, constraints and port budgets are those of release 1.3, and every signal pin keeps its edge, its
order along the edge and its layer. The block contains 13,721 flip-flops and eight SRAMs (six 64x64 state memories and
the two tables), so the outline, the pin positions, the supply straps, the clock insertion delays, the port timing and
the scan chain lengths are new, and this section gives them. The rest of this manual describes release 1.3 and holds
for release 1.5 where this section says nothing else. The layout is built by ``make l6-gds`` in ``build/l6/`` with the
settings of ``flow/l6.mk`` (trials in ``runs/l6.rst``), its views by ``make l6-views`` (the LEF and both Liberty views
are committed in ``views/l6/``), and the figures below by ``make l6-integration-figures`` and
``make l6-integration-liberty`` in ``build/l6/integration/``.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
     - release 1.5
   * - die, layout coordinates (um)
     - (0.16, 2.68) to (2108.96, 1422.38)
     - (0.16, 2.68) to (1849.28, 1233.38)
     - (0.16, 2.68) to (2316.80, 1547.12)
   * - die size (um), area
     - 2108.80 x 1419.70, 2,993,863 um2
     - 1849.12 x 1230.70, 2,275,712 um2
     - 2316.64 x 1544.44, 3,577,911 um2
   * - core (rows)
     - 2068.80 x 1379.70, 365 row positions
     - 1809.12 x 1190.70, 315 row positions
     - 2276.64 x 1504.44, 398 row positions
   * - LEF
     - ``SIZE 2108.8 BY 1419.7``, ``FOREIGN tfa_top 0.16 2.68``
     - ``SIZE 1849.12 BY 1230.7``, ``FOREIGN tfa_top 0.16 2.68``
     - ``SIZE 2316.64 BY 1544.44``, ``FOREIGN tfa_top 0.16 2.68``

The origin, the inset, the row and site grid, the tracks and the rule for placing the block on the chip's grid are those
of release 1.3 ("Outline and origin"). The die has 1.20 times the area of release 1.3's and an aspect ratio of 1.5:1. In
the 16 lowest row positions the only free stretches are the two south pin channels beside the sweep table, which no
supply strap reaches, and the supply grid removes those rows. The core line of ``pin_table.txt`` therefore starts at y =
83.16 um and gives a south inset of 80.48 um. ``make check-l6-lef`` compares the release-1.5 LEF with release 1.3's and
finds all 291 pins with the same direction and use, each signal pin on the same edge, at the same rank along it and on
the same layer.

The signal pins are spread over the stretches of each edge that no macro shadows. On the west and east edges that is
the edge between the corner SRAMs, as in release 1.3. The quarter-wave table now stands in the middle of the north edge
and the sweep table in the middle of the south edge, so the pins of these edges are split into two stretches, one on
each side of the table. Positions are pin centres along the edge as in release 1.3, and each pin is the same
0.20 x 0.72 um rectangle.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - first (um)
     - last (um)
     - pitch (um)
   * - west
     - Metal3
     - ``smp_data[95:0]``, ``smp_slot[1:0]``, ``smp_valid``
     - 93.08
     - 1451.36
     - 13.86
   * - east
     - Metal3
     - ``drv_data[23:0]``, ``drv_valid``, ``drv_abort``, ``res_ready``, ``res_valid``, ``res_last``, ``res_data[63:0]``
     - 96.02
     - 1448.42
     - 14.70
   * - north, west of the quarter-wave table
     - Metal2
     - ``reg_rdata[31:0]``, ``reg_ack``, ``reg_req``, ``cfg_rst_n``, ``cfg_clk``, ``reg_we``, ``reg_addr[0]``
     - 820.16
     - 944.48
     - 3.36
   * - north, east of the quarter-wave table
     - Metal2
     - ``reg_addr[7:1]``, ``reg_wdata[31:0]``
     - 1368.32
     - 1496.00
     - 3.36
   * - south, west of the sweep table
     - Metal2
     - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - 812.48
     - 855.68
     - 4.80
   * - south, east of the sweep table
     - Metal2
     - ``rst_n``, ``clk``, ``scan_out[7:0]``
     - 1460.96
     - 1504.16
     - 4.80

The bus ``reg_addr`` is split by the quarter-wave table, with bit 0 west of it and bits 1 to 7 east of it. The north
pins stand seven Metal2 tracks apart (3.36 um, against 6.24 um in release 1.3 and 2.88 um in release 1.4), and the
south pins ten. ``clk`` is at 1465.76 um on the south edge and ``cfg_clk`` at 937.76 um on the north edge. The full
list is printed in ``build/l6/integration/pin_table.txt``.

The supply grid has the form of release 1.3 ("Supply"), with 19 Metal5 core straps per net and Metal5 straps every 5 um,
``VDD`` and ``VSS`` in turn, over each SRAM. Each net has 30 TopMetal1 straps, where release 1.3 has 27 for ``VDD`` and
28 for ``VSS``. In the two south pin channels the grid also feeds the rows between the sweep table and a corner SRAM
through one short TopMetal1 shape per net, and these two shapes are pins of the LEF like the straps and the ring. All
pin shapes are TopMetal1, and positions are centres from the die's west edge.

.. list-table::
   :header-rows: 1

   * - net
     - shapes
     - width (um)
     - centres (um)
     - extent from the die's south edge (um)
   * - ``VDD``
     - 30 straps
     - 3.00
     - 76.70 to 2269.10, every 75.60
     - 6.00 to 1538.44
   * - ``VDD``
     - 2 ring sides
     - 4.00
     - 8.00 and 2308.64
     - 6.00 to 1538.44
   * - ``VDD``
     - 1 channel shape
     - 3.00
     - 1483.64
     - 76.48 to 100.01
   * - ``VSS``
     - 30 straps
     - 3.00
     - 38.90 to 2231.30, every 75.60
     - 6.00 to 1538.44
   * - ``VSS``
     - 2 ring sides
     - 4.00
     - 14.00 and 2302.64
     - 12.00 to 1532.44
   * - ``VSS``
     - 1 channel shape
     - 3.00
     - 824.72
     - 80.26 to 96.23

The sign-off IR analysis holds every pin shape at the ideal supply voltage, the two channel shapes included. A chip
that leaves them unconnected feeds the cells in those two channels through the block's own grid alone, which was not
analysed, so the chip's TopMetal2 should reach them as it reaches the straps.

The clock insertion delays are measured as for release 1.3 ("Clocks"), on ``build/l6/final/tfa_top.def``. The last
two columns give the means of releases 1.3 and 1.4 for comparison.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - count
     - slow min / mean / max (ns)
     - fast min / mean / max (ns)
     - release 1.3 mean, slow / fast (ns)
     - release 1.4 mean, slow / fast (ns)
   * - ``clk``
     - registers
     - 13,599
     - 1.296 / 1.372 / 1.451
     - 0.550 / 0.587 / 0.625
     - 1.527 / 0.607
     - 1.242 / 0.528
   * - ``clk``
     - SRAM clock pins
     - 8
     - 1.176 / 1.197 / 1.212
     - 0.502 / 0.512 / 0.532
     - 1.352 / 0.532
     - 1.066 / 0.453
   * - ``cfg_clk``
     - registers
     - 122
     - 0.955 / 0.962 / 0.972
     - 0.405 / 0.412 / 0.417
     - 0.737 / 0.292
     - 0.567 / 0.228

The mean insertion delay of ``clk`` at the registers is 155 ps shorter at the slow corner and 20 ps shorter at the fast
one than in release 1.3, and 130 ps and 59 ps longer than in release 1.4. That of ``cfg_clk`` is 225 ps and 120 ps
longer than in release 1.3, and 395 ps and 184 ps longer than in release 1.4. A chip that brings each clock to the block
ahead of its own registers by the block's mean insertion delay must use these figures. The clock gates are not counted
as sinks above. The skew check of ``make l6-checks`` takes the late arrival at each pin and finds the 2,213 clock-gate
pins of ``clk`` between 1.066 and 1.318 ns at the slow corner and between 0.461 and 0.581 ns at the fast one. Over the
13,599 register, 8 SRAM and 2,213 clock-gate pins it finds a skew of 0.491 ns slow and 0.218 ns fast against the
0.6 ns limit, and 0.167 ns and 0.085 ns between the registers alone.

.. list-table::
   :header-rows: 1

   * - pin
     - first cell
     - capacitance, slow (fF)
     - capacitance, fast (fF)
   * - ``clk``
     - one ``sg13g2_buf_16``
     - 25.6 to 28.4
     - 25.2 to 28.8
   * - ``cfg_clk``
     - one ``sg13g2_buf_16``
     - 17.6 to 20.4
     - 18.9 to 22.5

The first buffer of the ``clk`` tree stands in the south pin channel between the sweep table and the state SRAM of
lane 1, about 0.11 mm of wire from the pin. The pin therefore presents 0.026 to 0.028 pF at the slow corner, against
0.104 to 0.105 pF in release 1.3, whose first buffer is placed near the centre of the block. ``cfg_clk`` feeds a single
buffer, about 0.03 mm of wire from its pin. Besides the clock pins, only ``scan_en`` and ``test_mode`` differ from
release 1.3 by more than 0.03 pF in the Liberty views. ``scan_en`` presents 0.091 pF at the slow corner instead of
0.044 pF, and ``test_mode`` 0.205 pF instead of 0.252 pF, the largest load of any pin. The minimum period of ``clk`` in
the views is 6.066 ns slow and 2.543 ns fast (6.067 ns and 2.596 ns in release 1.3).

The port figures below are read from ``views/l6`` by ``scripts/liberty_ports.tcl`` as for release 1.3 ("Port
timing"), and the margins follow the same rules with the release-1.5 insertion delays ``L`` (1.372 ns slow and
0.587 ns fast for ``clk``, 0.962 ns and 0.412 ns for ``cfg_clk``).

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - budget (ns)
     - Liberty, slow (ns)
     - Liberty, fast (ns)
     - margin setup, slow / fast (ns)
     - margin hold, slow / fast (ns)
   * - ``smp_data[0]``
     - ``clk``
     - 3.3 in
     - setup -0.008, hold 0.476
     - setup -0.110, hold 0.310
     - 1.37 / 2.25
     - 0.85 / 0.23
   * - ``res_ready``
     - ``clk``
     - 4.0 in
     - setup 0.148, hold 0.616
     - setup 0.045, hold 0.289
     - 0.51 / 1.40
     - 0.71 / 0.25
   * - ``reg_wdata[0]``
     - ``cfg_clk``
     - 10 in
     - setup 0.346, hold 0.045
     - setup 0.046, hold 0.110
     - 8.47 / 9.32
     - 0.87 / 0.25
   * - ``drv_data[0]``
     - ``clk``
     - 2.9 out
     - clock to output 2.465 late, 2.312 early
     - clock to output 0.996 late, 0.921 early
     - 2.04 / 2.72
     - 0.89 / 0.28
   * - ``res_data[0]``
     - ``clk``
     - 4.0 out
     - clock to output 2.106 late, 2.007 early
     - clock to output 0.885 late, 0.826 early
     - 1.30 / 1.73
     - 0.59 / 0.19
   * - ``reg_rdata[0]``
     - ``cfg_clk``
     - 10 out
     - clock to output 2.607 late, 2.441 early
     - clock to output 0.996 late, 0.932 early
     - 8.13 / 9.20
     - 1.43 / 0.47

All margins are positive at both corners. The smallest setup margin is again that of ``res_ready`` at the slow corner,
0.51 ns against 0.40 ns in releases 1.3 and 1.4. The smallest hold margin is that of ``res_data`` at the fast corner
(0.19 ns, where the smallest in releases 1.3 and 1.4 is that of ``reg_wdata`` at the fast corner, 0.18 ns and
0.17 ns), which holds only while ``clk``
reaches the block's pin ahead of the chip's registers by the block's mean insertion delay. The clock to output of
``reg_rdata`` is about 1 ns later than in release 1.3 at the slow corner (2.607 ns against 1.454 ns) and still leaves
8.13 ns of margin against its 10 ns budget.

The scan chains keep their clocks and ports ("Scan and test") and grow with the lanes. The lengths below are counted in
``build/l6/place/reports/6_scan_chains.txt``. The scan shift check of ``make l6-checks`` flushed a pattern through all
eight chains of the final netlist in 3,966 shift cycles and passed.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops, release 1.3
     - flip-flops, release 1.5
   * - 0 to 2
     - ``clk``
     - 1,698 each
     - 1,943 each
   * - 3 and 4
     - ``clk``
     - 1,697 each
     - 1,943 each
   * - 5 and 6
     - ``clk``
     - 1,697 each
     - 1,942 each
   * - 7
     - ``cfg_clk``
     - 122
     - 122

A chip that moves from release 1.3 or 1.4 to release 1.5 changes the following.

- The block's slot grows to the outline above, and every signal pin moves along its edge to the positions of the pin
  table, so the routes to the block and the chip's TopMetal2 straps over it are laid out again.
- The chip reads the release-1.5 LEF and Liberty views from ``views/l6/`` and the other hand-off views from
  ``build/l6/views/`` (``make l6-views``). The antenna figures of the pins in the LEF are new with the wiring behind
  them. The views of other releases must not be mixed with these.
- The clock insertion delays and the port figures are new, and a chip that leads each clock by the block's mean
  insertion delay takes its leads from the table above.
- The supply current rises with the two added lanes and the more frequent frames. The sign-off run of release 1.5
  (``build/signoff/l6/``) gives 124.51 mW while frames stream, against 92.39 mW for release 1.3 and 91.30 mW for release
  1.4, and a static drop of 0.063% on VDD and 0.077% on VSS, at the typical corner with ideal supplies on the TopMetal1
  pins as for release 1.3. Of the 124.51 mW, 38.94 mW are the SRAMs', 40.29 mW the registers', 24.57 mW the clock
  network's and 20.71 mW the logic's.
- The converters may deliver frames up to the rate given at the start of this section. The beats, the slot tags and the
  overrun rule are unchanged.
- The register map, the ports, the clocks, the modes, the constraints (``constraints/func_s160.sdc`` and
  ``constraints/shift.sdc``) and the port budgets are those of release 1.3, and so are the reset rules.

Compact outline of release 1.4
-------------------------------

Release 1.4 is release 1.3 in a smaller die, for a chip whose slot for the 160 MHz speed grade is smaller. Its RTL,
function, register map, clocks, modes, constraints and port budgets are those of release 1.3, and every signal pin
keeps its edge, its order along the edge and its layer. The outline, the pin positions, the supply straps, the clock
insertion delays and the port timing are new, and this section gives them. The rest of this manual describes release
1.3 and holds for release 1.4 where this section says nothing else. The layout is built by ``make area1-gds`` in
``build/area1/`` with the settings of ``flow/area1.mk`` (plan in ``doc/compact.rst``), its views by
``make area1-views`` (the LEF and both Liberty views are committed in ``views/area1/``), and the figures below by
``make area1-integration-figures`` and ``make area1-integration-liberty`` in ``build/area1/integration/``.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
   * - die, layout coordinates (um)
     - (0.16, 2.68) to (2108.96, 1422.38)
     - (0.16, 2.68) to (1849.28, 1233.38)
   * - die size (um), area
     - 2108.80 x 1419.70, 2,993,863 um2
     - 1849.12 x 1230.70, 2,275,712 um2
   * - core (rows)
     - 2068.80 x 1379.70, 365 row positions
     - 1809.12 x 1190.70, 315 row positions
   * - LEF
     - ``SIZE 2108.8 BY 1419.7``, ``FOREIGN tfa_top 0.16 2.68``
     - ``SIZE 1849.12 BY 1230.7``, ``FOREIGN tfa_top 0.16 2.68``

The origin, the inset, the row and site grid, the tracks and the rule for placing the block on the chip's grid are
those of release 1.3 ("Outline and origin"). ``make check-area1-lef`` compares the release-1.4 LEF with release 1.3's
and finds all 291 pins with the same direction and use, each signal pin on the same edge, at the same rank along it
and on the same layer.

The signal pins are spread over the stretches of each edge that no state SRAM shadows. Positions are pin centres
along the edge, from the die's west edge for the north and south edges and from its south edge for the west and east
edges. Each pin is the 0.20 x 0.72 um rectangle of release 1.3.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - first (um)
     - last (um)
     - pitch (um)
   * - west
     - Metal3
     - ``smp_data[95:0]``, ``smp_slot[1:0]``, ``smp_valid``
     - 100.64
     - 1129.64
     - 10.08 to 10.92
   * - east
     - Metal3
     - ``drv_data[23:0]``, ``drv_valid``, ``drv_abort``, ``res_ready``, ``res_valid``, ``res_last``, ``res_data[63:0]``
     - 93.50
     - 1136.78
     - 10.92 to 11.76
   * - north
     - Metal2
     - ``reg_rdata[31:0]``, ``reg_ack``, ``reg_req``, ``cfg_rst_n``, ``cfg_clk``, ``reg_we``, ``reg_addr[7:0]``,
       ``reg_wdata[31:0]``
     - 814.88
     - 1033.76
     - 2.88
   * - south
     - Metal2
     - ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``scan_out[7:0]``
     - 814.88
     - 1033.76
     - 11.52

The north pins stand six Metal2 tracks apart (2.88 um, against 6.24 um in release 1.3), so the chip's router reaches
them on every other track at most. ``clk`` is at 941.60 um and ``cfg_clk`` at 915.68 um. The full list is printed in
``build/area1/integration/pin_table.txt``.

The supply grid has the form of release 1.3 ("Supply"): TopMetal1 straps of 3.0 um every 75.60 um per net, 24 per
net (``VSS`` from 38.90 um, ``VDD`` from 76.70 um), each running from 6.00 to 1224.70 um, and the 4.0 um ring lines
inside the inset (``VDD`` at 8.00 and 1841.12 um, ``VSS`` at 14.00 and 1835.12 um), all pins of the LEF. The
Metal5 straps run every 75.60 um per net in the core and every 5 um, ``VDD`` and ``VSS`` in turn, over each SRAM.

The clock insertion delays are measured as for release 1.3 ("Clocks"), on ``build/area1/final/tfa_top.def``.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - count
     - slow min / mean / max (ns)
     - fast min / mean / max (ns)
   * - ``clk``
     - registers
     - 11,882
     - 1.185 / 1.242 / 1.324
     - 0.497 / 0.528 / 0.566
   * - ``clk``
     - SRAM clock pins
     - 6
     - 1.048 / 1.066 / 1.081
     - 0.441 / 0.453 / 0.471
   * - ``cfg_clk``
     - registers
     - 122
     - 0.560 / 0.567 / 0.576
     - 0.225 / 0.228 / 0.232

The mean insertion delay of ``clk`` is 285 ps shorter at the slow corner and 79 ps shorter at the fast one than in
release 1.3, and that of ``cfg_clk`` 170 ps and 64 ps shorter. A chip that brings each clock to the block ahead of its
own registers by the block's mean insertion delay must use these figures. The skew of ``clk`` over its 11,882
register, 6 SRAM and 1,889 clock-gate pins is 0.474 ns slow and 0.212 ns fast against the 0.6 ns limit
(``make area1-checks``).

.. list-table::
   :header-rows: 1

   * - pin
     - first cell
     - capacitance, slow (fF)
     - capacitance, fast (fF)
   * - ``clk``
     - one ``sg13g2_buf_16``
     - 20.1 to 22.9
     - 20.9 to 24.5
   * - ``cfg_clk``
     - one ``sg13g2_buf_2`` and two ``sg13g2_slgcp_1``
     - 41.2 to 43.5
     - 35.9 to 39.7

The port figures below are read from ``views/area1`` by ``scripts/liberty_ports.tcl`` as for release 1.3 ("Port
timing"), and the margins follow the same rules with the release-1.4 insertion delays ``L`` (1.242 ns slow and
0.528 ns fast for ``clk``, 0.567 ns and 0.228 ns for ``cfg_clk``).

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - budget (ns)
     - Liberty, slow (ns)
     - Liberty, fast (ns)
     - margin setup, slow / fast (ns)
     - margin hold, slow / fast (ns)
   * - ``smp_data[0]``
     - ``clk``
     - 3.3 in
     - setup -0.148, hold 0.514
     - setup -0.104, hold 0.257
     - 1.64 / 2.31
     - 0.68 / 0.22
   * - ``res_ready``
     - ``clk``
     - 4.0 in
     - setup 0.383, hold 0.442
     - setup 0.139, hold 0.208
     - 0.40 / 1.36
     - 0.75 / 0.27
   * - ``reg_wdata[0]``
     - ``cfg_clk``
     - 10 in
     - setup 0.209, hold 0.030
     - setup 0.085, hold 0.008
     - 9.00 / 9.47
     - 0.49 / 0.17
   * - ``drv_data[0]``
     - ``clk``
     - 2.9 out
     - clock to output 2.938 late, 2.704 early
     - clock to output 1.147 late, 1.044 early
     - 1.43 / 2.51
     - 1.41 / 0.47
   * - ``res_data[0]``
     - ``clk``
     - 4.0 out
     - clock to output 2.322 late, 2.170 early
     - clock to output 0.940 late, 0.869 early
     - 0.95 / 1.62
     - 0.88 / 0.29
   * - ``reg_rdata[0]``
     - ``cfg_clk``
     - 10 out
     - clock to output 1.399 late, 1.323 early
     - clock to output 0.538 late, 0.507 early
     - 8.95 / 9.47
     - 0.71 / 0.23

All margins are positive at both corners. The smallest setup margin is again that of ``res_ready`` at the slow corner
(0.40 ns, as in release 1.3), and the smallest hold margin that of ``reg_wdata`` at the fast corner (0.17 ns, against
0.18 ns in release 1.3), which holds only while ``cfg_clk`` reaches the block's pin ahead of the chip's registers by
the block's mean insertion delay.

Power and IR drop are those of the sign-off run of this layout (``build/signoff/area1/``), while frames stream at the
typical corner with ``clk`` at 160 MHz, with ideal supplies on the TopMetal1 pins as for release 1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power while frames stream (mW)
     - 92.39
     - 91.30
   * - clock network (mW)
     - 22.74
     - 21.95
   * - sequential cells (mW)
     - 29.14
     - 29.12
   * - combinational cells (mW)
     - 14.31
     - 14.03
   * - SRAMs (mW)
     - 26.21
     - 26.21
   * - static IR drop, ``VDD``
     - 0.059% (0.711 mV)
     - 0.075% (0.896 mV)
   * - static IR drop, ``VSS``
     - 0.063% (0.754 mV)
     - 0.087% (1.050 mV)

The power density is 1.31 times that of release 1.3, because the same power is drawn from 75% of the core area. The
drop stays below 0.1% per rail, so nearly all of the 3% limit is left to the chip's own grid.

Changes in release 1.3
----------------------

Release 1.3 is the 160 MHz speed grade of release 1.2. The core clock runs at 6.25 ns instead of 7.2727 ns, and the
function, ports and register map are those of release 1.2. The logic between the registers of the abort, abort-cause,
dwell, drive and transfer units was restructured to shorten their paths, and every register, reset value and clock
gate was kept (``doc/speed_grade.rst``). The block was synthesized, placed, its clock trees built and its signals
routed anew with the settings of ``flow/s160.mk``, so the placement, the trees and the routing are all new. For the
chip:

- ``clk`` runs at 160 MHz (6.25 ns). ``cfg_clk`` stays at 50 MHz, and both clocks stay at 25 MHz in ``shift``. The
  port budgets are the same absolute times as in release 1.2: 3.3 ns for the sample inputs, 2.9 ns for the drive
  outputs, 4.0 ns each way on the result stream and 10 ns each way on the register port. Each ``clk`` port therefore
  leaves the block 1.02 ns less of the cycle ("Port timing"). The bound from each reset pin to its synchronizers is
  6.25 ns.
- The outline, the origin, every signal pin, the supply pins and straps, the obstructions and TopMetal2 are unchanged.
  ``make check-s160-lef`` compares ``build/s160/views/tfa_top.lef`` with ``views/pwr1/tfa_top.lef`` in size,
  ``FOREIGN`` offset and every pin's direction, use and shapes, and found all 291 pins equal. The sign-off command's
  ``frozen`` check found the ports, pins, pin order and outline of the final DEF unchanged against the final DEF of
  release 1.2. The pin and strap report of ``make s160-integration-figures`` equals release 1.2's line for line, and the LEF's
  obstructions are identical.
- The antenna figures of the pins in the LEF differ, because the wiring behind each pin is new. The chip's antenna
  check must read the release-1.3 LEF.
- The ports and the register map are unchanged, and every port and register address keeps its release-1.2 value in
  every cycle. ``make check-s160-lockstep`` compares the two RTL versions at the 6.25 ns clock over four seeds of
  600,000 ``clk`` cycles, with core resets also inside register transfers, and found every output port equal;
  ``make s160-equiv-units`` proved each of the five units changed for timing equivalent to its release-1.2 form.
  ``tfa_regs`` is the same in both releases.
- Settings that count ``clk`` cycles take less time at 160 MHz. ``RAMP_PERIOD`` paces the abort ramp in ``clk`` cycles,
  so a host that keeps the ramp's duration must raise it by the ratio 160/137.5 (1,000 cycles are 6.25 us instead of
  7.27 us).
- The block has 12,004 flip-flops, as in release 1.2. The scan chains were stitched anew along the new placement and
  keep their lengths ("Scan and test").
- The first buffer of the ``clk`` tree is an ``sg13g2_buf_8`` placed near the centre of the block, about 0.84 mm of
  wire from the pin, where release 1.2's, also an ``sg13g2_buf_8``, stands at the south edge of the core about 0.17 mm
  from it. The ``clk`` pin therefore presents 0.104 to 0.105 pF at the slow corner instead of 0.025 to 0.026 pF.
  ``cfg_clk`` feeds three clock buffers (one each of ``sg13g2_buf_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_8``) and
  presents 0.053 to 0.055 pF instead of 0.059 to 0.062 pF.
- The mean insertion delay of ``clk`` at the registers fell by 97 ps at the slow corner and 69 ps at the fast one, and
  its SRAM clock pins are reached 147 ps and 88 ps earlier. The mean insertion delay of ``cfg_clk`` rose by 11 ps and
  5 ps. A chip that brings each clock to the block's pin ahead of its own registers by the block's mean insertion
  delay, as the port budgets assume ("Port timing"), must use the new figures.

Power, IR drop and flip-flops are compared below. The power is that of the sign-off run while frames stream, at the
typical corner, with ``clk`` at each release's own frequency. The sign-off configuration sets a goal of at most
96.55 mW for release 1.3, the figure of release 1.1's first sign-off (``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 137.5 MHz
     - release 1.3, 160 MHz
   * - power while frames stream (mW)
     - 76.72
     - 92.39
   * - clock network (mW)
     - 16.76
     - 22.74
   * - sequential cells (mW)
     - 25.00
     - 29.14
   * - combinational cells (mW)
     - 12.43
     - 14.31
   * - SRAMs (mW)
     - 22.53
     - 26.21
   * - static IR drop, ``VDD``
     - 0.060% (0.722 mV)
     - 0.059% (0.711 mV)
   * - static IR drop, ``VSS``
     - 0.063% (0.751 mV)
     - 0.063% (0.754 mV)
   * - flip-flops
     - 12,004
     - 12,004

The clock figures below are defined under "Clocks". The insertion delays are given as minimum, mean and maximum.

.. list-table::
   :header-rows: 1

   * - clock and sinks
     - slow, release 1.2 (ns)
     - slow, release 1.3 (ns)
     - fast, release 1.2 (ns)
     - fast, release 1.3 (ns)
   * - ``clk``, registers
     - 1.539 / 1.624 / 1.699
     - 1.462 / 1.527 / 1.600
     - 0.630 / 0.676 / 0.718
     - 0.577 / 0.607 / 0.645
   * - ``clk``, SRAM clock pins
     - 1.463 / 1.499 / 1.520
     - 1.337 / 1.352 / 1.374
     - 0.606 / 0.620 / 0.639
     - 0.521 / 0.532 / 0.540
   * - ``cfg_clk``, registers
     - 0.717 / 0.726 / 0.745
     - 0.729 / 0.737 / 0.748
     - 0.275 / 0.287 / 0.295
     - 0.282 / 0.292 / 0.302
   * - ``clk``, sign-off mean arrival at the registers
     - 1.688
     - 1.542
     - 0.758
     - 0.649
   * - ``cfg_clk``, sign-off mean arrival at the registers
     - 0.719
     - 0.734
     - 0.290
     - 0.297
   * - ``clk``, skew over registers, SRAMs and clock gates
     - 0.505
     - 0.449
     - 0.226
     - 0.202

The port figures of the Liberty views moved by up to 0.42 ns (``drv_data[0]`` clock to output at the slow corner,
which is now earlier). The table gives the pins of "Port timing", the minimum period, and the capacitance of ``clk``
and ``test_mode``, the only pins whose capacitance changed by more than 0.03 pF. Every margin under "Port timing" stays
positive at both corners at the 6.25 ns period. The smallest setup margin is that of ``res_ready`` at the slow corner,
0.40 ns instead of 1.23 ns.

.. list-table::
   :header-rows: 1

   * - pin
     - figure
     - slow, release 1.2
     - slow, release 1.3
     - fast, release 1.2
     - fast, release 1.3
   * - ``smp_data[0]``
     - setup / hold (ns)
     - -0.459 / 0.853
     - -0.317 / 0.726
     - -0.195 / 0.365
     - -0.180 / 0.340
   * - ``res_ready``
     - setup / hold (ns)
     - 0.198 / 1.085
     - 0.101 / 0.805
     - 0.058 / 0.460
     - 0.038 / 0.330
   * - ``reg_wdata[0]``
     - setup / hold (ns)
     - 0.062 / 0.196
     - 0.039 / 0.216
     - 0.037 / 0.063
     - 0.030 / 0.067
   * - ``drv_data[0]``
     - clock to output, late / early (ns)
     - 3.536 / 3.296
     - 3.119 / 2.903
     - 1.356 / 1.256
     - 1.184 / 1.095
   * - ``res_data[0]``
     - clock to output, late / early (ns)
     - 2.710 / 2.565
     - 2.433 / 2.317
     - 1.085 / 1.016
     - 0.962 / 0.910
   * - ``reg_rdata[0]``
     - clock to output, late / early (ns)
     - 1.431 / 1.377
     - 1.454 / 1.397
     - 0.567 / 0.542
     - 0.577 / 0.551
   * - ``clk``
     - minimum period (ns)
     - 6.459
     - 6.067
     - 2.788
     - 2.596
   * - ``clk``
     - pin capacitance (pF)
     - 0.026
     - 0.105
     - 0.024
     - 0.086
   * - ``test_mode``
     - pin capacitance (pF)
     - 0.006
     - 0.252
     - 0.006
     - 0.204

The release-1.2 figures come from ``build/pwr1/integration/`` (``make pwr1-integration-figures`` and
``make pwr1-integration-liberty``), from the views in ``views/pwr1/``, from ``make pwr1-checks`` for the skew and from
the sign-off run in ``build/signoff/pwr1/`` for power, IR drop and the sign-off clock arrivals.

Changes in release 1.2
----------------------

Release 1.2 takes less power while frames stream and keeps the function. Registers that loaded values which are never
read now hold, constant bits of the multipliers are no longer registered, and more registers are placed behind clock
gates (``doc/power.rst``). The block was placed, its clock trees built and its signals routed anew with the same flow
and settings, so the placement, the trees and the routing are all new. For the chip:

- The outline, the origin, every signal pin, the supply pins and straps, the obstructions and TopMetal2 are unchanged.
  ``make check-pwr1-lef`` compares ``build/pwr1/views/tfa_top.lef`` with ``views/eco1/tfa_top.lef`` in size,
  ``FOREIGN`` offset and every pin's direction, use and shapes, and found all 291 pins equal. The sign-off command's
  ``frozen`` check found the ports, pins, pin order and outline of the final DEF unchanged against the final DEF of
  release 1.1. The pin and strap report of ``make pwr1-integration-figures`` equals release 1.1's line for line, and
  the LEF's obstructions are identical.
- The antenna figures of the pins in the LEF differ, because the wiring behind each pin is new. The chip's antenna
  check must read the release-1.2 LEF.
- The ports and the register map are unchanged, and every port and register address must keep its release-1.1 value in
  every cycle. A lockstep simulation of the two RTL versions (``make check-pwr1-lockstep``, seed 1, 300,000 ``clk``
  cycles) found every output port equal. ``doc/power.rst`` ("Equivalence") describes it and the proof.
- The block has 12,004 flip-flops instead of 12,300. The scan chains were stitched anew along the new placement, and
  their lengths are given under "Scan and test".
- The first buffer of the ``clk`` tree, an ``sg13g2_buf_8``, stands at the south edge of the core, about 0.17 mm of
  wire from the pin, where release 1.1 has an ``sg13g2_inv_16`` near the centre of the block, about 0.68 mm from it.
  The ``clk`` pin therefore presents 0.025 to 0.026 pF at the slow corner instead of 0.113 to 0.131 pF.
- The mean insertion delay of ``clk`` rose by 233 ps at the slow corner and 113 ps at the fast one, and that of
  ``cfg_clk`` by 25 ps and 8 ps. A chip that brings each clock to the block's pin ahead of its own registers by the
  block's mean insertion delay, as the port budgets assume ("Port timing"), must use the new figures.

Power, IR drop and flip-flops are compared below. The power is that of the sign-off run while frames stream, at the
typical corner, and the sign-off configuration sets a goal of at most 85.0 mW for it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power while frames stream (mW)
     - 95.54
     - 76.72
   * - clock network (mW)
     - 18.12
     - 16.76
   * - sequential cells (mW)
     - 40.21
     - 25.00
   * - combinational cells (mW)
     - 14.00
     - 12.43
   * - SRAMs (mW)
     - 23.21
     - 22.53
   * - static IR drop, ``VDD``
     - 0.061% (0.737 mV)
     - 0.060% (0.722 mV)
   * - static IR drop, ``VSS``
     - 0.062% (0.749 mV)
     - 0.063% (0.751 mV)
   * - flip-flops
     - 12,300
     - 12,004

The clock figures below are defined under "Clocks". The insertion delays are given as minimum, mean and maximum.

.. list-table::
   :header-rows: 1

   * - clock and sinks
     - slow, release 1.1 (ns)
     - slow, release 1.2 (ns)
     - fast, release 1.1 (ns)
     - fast, release 1.2 (ns)
   * - ``clk``, registers
     - 1.262 / 1.391 / 1.470
     - 1.539 / 1.624 / 1.699
     - 0.498 / 0.563 / 0.597
     - 0.630 / 0.676 / 0.718
   * - ``clk``, SRAM clock pins
     - 1.317 / 1.338 / 1.355
     - 1.463 / 1.499 / 1.520
     - 0.531 / 0.536 / 0.541
     - 0.606 / 0.620 / 0.639
   * - ``cfg_clk``, registers
     - 0.695 / 0.701 / 0.709
     - 0.717 / 0.726 / 0.745
     - 0.270 / 0.279 / 0.288
     - 0.275 / 0.287 / 0.295
   * - ``clk``, sign-off mean arrival at the registers
     - 1.410
     - 1.688
     - 0.618
     - 0.758
   * - ``cfg_clk``, sign-off mean arrival at the registers
     - 0.697
     - 0.719
     - 0.283
     - 0.290
   * - ``clk``, skew over registers, SRAMs and clock gates
     - 0.504
     - 0.505
     - 0.212
     - 0.226

The port figures of the Liberty views moved by up to 0.62 ns (``res_ready`` hold at the slow corner, which is now
larger). The table gives the pins of "Port timing", the minimum period, and the capacitance of ``clk``, ``scan_en`` and
``test_mode``, the only pins whose capacitance changed by more than 0.03 pF. Every margin under "Port timing" stays
positive at both corners.

.. list-table::
   :header-rows: 1

   * - pin
     - figure
     - slow, release 1.1
     - slow, release 1.2
     - fast, release 1.1
     - fast, release 1.2
   * - ``smp_data[0]``
     - setup / hold (ns)
     - -0.222 / 0.593
     - -0.459 / 0.853
     - -0.083 / 0.243
     - -0.195 / 0.365
   * - ``res_ready``
     - setup / hold (ns)
     - 0.605 / 0.467
     - 0.198 / 1.085
     - 0.242 / 0.220
     - 0.058 / 0.460
   * - ``reg_wdata[0]``
     - setup / hold (ns)
     - 0.085 / 0.163
     - 0.062 / 0.196
     - 0.046 / 0.049
     - 0.037 / 0.063
   * - ``drv_data[0]``
     - clock to output, late / early (ns)
     - 3.021 / 2.793
     - 3.536 / 3.296
     - 1.149 / 1.050
     - 1.356 / 1.256
   * - ``res_data[0]``
     - clock to output, late / early (ns)
     - 2.290 / 2.143
     - 2.710 / 2.565
     - 0.915 / 0.842
     - 1.085 / 1.016
   * - ``reg_rdata[0]``
     - clock to output, late / early (ns)
     - 1.316 / 1.273
     - 1.431 / 1.377
     - 0.532 / 0.509
     - 0.567 / 0.542
   * - ``clk``
     - minimum period (ns)
     - 6.489
     - 6.459
     - 2.830
     - 2.788
   * - ``clk``
     - pin capacitance (pF)
     - 0.131
     - 0.026
     - 0.123
     - 0.024
   * - ``scan_en``
     - pin capacitance (pF)
     - 0.005
     - 0.049
     - 0.005
     - 0.040
   * - ``test_mode``
     - pin capacitance (pF)
     - 0.216
     - 0.006
     - 0.173
     - 0.006

The release-1.1 figures come from ``build/eco1/integration/`` (``make eco-integration-figures`` and
``make eco-integration-liberty``), from the views in ``views/eco1/``, from ``make eco1-checks`` for the skew and from
the sign-off run in ``build/signoff/eco1/`` for power, IR drop and the sign-off clock arrivals.

Changes in release 1.1
----------------------

Release 1.1 adds two read-only registers, ``ABORT_CAUSE`` (0x17) and ``ABORT_LEVEL`` (0x18), which give the channels that
started the current abort and their largest magnitude (``doc/interface.rst``). They were first added as an ECO on the
release-1.0 layout (``doc/eco_abort_cause.rst``, ``runs/eco1.rst``). The release-1.1 layout is synthesized and laid out
from its own RTL with the stages and settings of release 1.0 (``make eco1-gds`` in ``build/eco1/``), so the placement,
the trees and the routing are all new. For the chip:

- The outline, the origin, every signal pin, the supply pins and straps, the obstructions and TopMetal2 are unchanged.
  ``make check-eco1-lef`` compares ``build/eco1/views/tfa_top.lef`` with ``views/tfa_top.lef`` and finds all 291 pins
  equal, and the pin and strap report of ``make eco-integration-figures`` equals release 1.0's line for line.
- The antenna figures of the pins in the LEF differ, because the wiring behind each pin is new. The chip's antenna
  check must read the release-1.1 LEF.
- The ports are unchanged. Reads of 0x17 and 0x18, which returned 0 in release 1.0, return the new registers.
- The block has 12,300 flip-flops instead of 12,070. Chains 0 to 6 hold 1,739 or 1,740 flip-flops each instead of
  1,706 or 1,707, and chain 7 keeps its 122.
- The first cell of the ``clk`` tree is an ``sg13g2_inv_16`` near the centre of the block, about 0.68 mm of wire from
  the pin, where release 1.0 has an ``sg13g2_buf_8`` at the south edge of the core, about 0.15 mm from it. The ``clk``
  pin therefore presents 0.113 to 0.131 pF at the slow corner instead of 0.023 to 0.024 pF. In the slow Liberty view
  ``test_mode`` presents 0.216 pF instead of 0.006 pF, and ``scan_en`` 0.005 pF instead of 0.053 pF.
- The mean insertion delay of ``clk`` at the registers fell by 80 ps at the slow corner and 63 ps at the fast one, and
  that of ``cfg_clk`` rose by 100 ps and 36 ps. The port figures of the Liberty views moved by up to 0.32 ns
  (``res_data[0]`` clock to output at the slow corner, which is now earlier), and every margin under "Port timing"
  stays positive at both corners at the 7.2727 ns period.

Outline and origin
------------------

The layout's coordinates do not start at the die corner. The die's lower-left corner lies at (0.16, 2.68) um, and the
positions below are measured from that corner unless they are marked as layout coordinates. The table is read from the
final DEF by ``scripts/pin_table.py`` (``make s160-integration-figures``).

.. list-table::
   :header-rows: 1

   * - item
     - layout coordinates (um)
     - size (um)
   * - die
     - (0.16, 2.68) to (2108.96, 1422.38)
     - 2108.80 x 1419.70
   * - core (rows)
     - (20.16, 22.68) to (2088.96, 1402.38)
     - 2068.80 x 1379.70, inset 20.00 on each side
   * - rows
     - site ``CoreSite`` 0.48 x 3.78, rows from y = 22.68
     - 365 row positions
   * - Metal1 to Metal5 tracks
     - x = 0.48 n, y = 0.42 n
     - pitch 0.48 (x) and 0.42 (y) on each layer
   * - TopMetal1 tracks
     - x = 1.80 + 2.28 n, y = 4.32 + 2.28 n
     - pitch 2.28

The LEF (``build/s160/views/tfa_top.lef``) has no ``ORIGIN`` statement, and its origin is the die's lower-left corner.
It gives ``SIZE 2108.8 BY 1419.7``, and its pin and obstruction shapes are measured from the die corner, as the
positions in this manual are. The obstructions cover the whole block on Metal1 to TopMetal1. The GDS cell ``tfa_top``
keeps the layout's coordinates, so its origin lies 0.16 um west and 2.68 um south of the LEF origin, and the LEF's
``FOREIGN`` statement carries that offset as ``FOREIGN tfa_top 0.16 2.68``. ``make s160-views`` places the GDS through
the LEF in KLayout in the orientations N, FS, S and FN and checks that it lands on the outline each time. Readers differ
in the sign they give this offset, so the chip's own flow should repeat that check once.

The rows start at whole multiples of the site width and the row height, and the Metal1 to Metal5 tracks at whole
multiples of their pitches, all counted from the layout's (0, 0). The chip keeps the block's rows and tracks on its own
grid when it places the block unrotated (orientation N) at x = 0.16 + 0.48 i and y = 2.68 + 3.78 j um from the chip's
row origin, for whole numbers i and j, which puts the layout's (0, 0) on the chip's site and row grid. Both offsets lie
on the 0.005 um manufacturing grid. A mirrored or rotated placement moves the pins to other edges than
``doc/interface.rst`` gives and is not foreseen.

Signal pins
-----------

The table is printed by ``scripts/pin_table.py`` (``make s160-integration-figures``) from the final DEF. Every signal
pin is one rectangle of 0.20 x 0.72 um that touches the die edge, on Metal2 on the north and south edges and on Metal3
on the west and east edges. The exact shapes are in the LEF. Positions are pin centres along the edge, from the die's
west edge for the north and south edges and from its south edge for the west and east edges. The first position of a bus
is that of bit 0. Because the pins are spread along the edge and then put on the routing tracks, the pitch of a bus
varies within the range given.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - first (um)
     - last (um)
     - pitch (um)
     - count
   * - west
     - Metal3
     - ``smp_data[95:0]``
     - 92.24
     - 1289.24
     - 12.18 to 13.02
     - 96
   * - west
     - Metal3
     - ``smp_slot[1:0]``
     - 1301.84
     - 1314.86
     - 13.02
     - 2
   * - west
     - Metal3
     - ``smp_valid``
     - 1327.04
     -
     -
     - 1
   * - north
     - Metal2
     - ``reg_rdata[31:0]``
     - 817.28
     - 1010.72
     - 6.24
     - 32
   * - north
     - Metal2
     - ``reg_ack``, ``reg_req``, ``cfg_rst_n``, ``cfg_clk``, ``reg_we``, in this order
     - 1016.96
     - 1041.92
     - 6.24
     - 5
   * - north
     - Metal2
     - ``reg_addr[7:0]``
     - 1048.16
     - 1091.84
     - 6.24
     - 8
   * - north
     - Metal2
     - ``reg_wdata[31:0]``
     - 1098.08
     - 1291.52
     - 6.24
     - 32
   * - east
     - Metal3
     - ``drv_data[23:0]``
     - 111.14
     - 410.60
     - 12.60 to 13.44
     - 24
   * - east
     - Metal3
     - ``drv_valid``, ``drv_abort``, ``res_ready``, ``res_valid``, ``res_last``, in this order
     - 423.62
     - 475.28
     - 12.60 to 13.44
     - 5
   * - east
     - Metal3
     - ``res_data[63:0]``
     - 488.72
     - 1308.56
     - 12.60 to 13.44
     - 64
   * - south
     - Metal2
     - ``scan_in[7:0]``
     - 864.32
     - 1004.00
     - 19.68 to 20.16
     - 8
   * - south
     - Metal2
     - ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, in this order
     - 1024.16
     - 1084.16
     - 19.68 to 20.16
     - 4
   * - south
     - Metal2
     - ``scan_out[7:0]``
     - 1104.32
     - 1244.00
     - 19.68 to 20.16
     - 8

``clk`` lies at 1084.16 um on the south edge and ``cfg_clk`` at 1035.68 um on the north edge. The block uses Metal1 to
Metal5 for signals and TopMetal1 for its supply over the whole die. The chip routes across it on TopMetal2 only.

Supply
------

The block has one supply net pair. The SRAM supply pins ``VDD!`` and ``VDDARRAY!`` connect to ``VDD`` and ``VSS!`` to
``VSS`` inside the block, and the array and periphery supplies cannot be separated from outside. The grid is built by
``flow/power_grid.tcl``, and the figures below are read from the final DEF by ``scripts/pin_table.py``.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch per net (um)
     - direction
   * - Metal1
     - rails along the rows, ``VDD`` and ``VSS`` alternating
     - 0.44
     - 7.56 (3.78 between the two nets)
     - horizontal
   * - Metal5
     - core straps, 18 per net
     - 1.20
     - 75.60
     - horizontal
   * - Metal5
     - straps over the SRAMs, crossing their Metal4 supply pins
     - 2.00
     - 10.00 within each SRAM
     - horizontal
   * - Metal5 and TopMetal1
     - ring inside the 20 um margin, Metal5 on the north and south sides, TopMetal1 on the west and east sides
     - 4.00
     -
     - both
   * - TopMetal1
     - core straps, 27 ``VDD`` and 28 ``VSS``, which are the block's supply pins
     - 3.00
     - 75.60 (37.80 between the two nets)
     - vertical

The supply pins are all the TopMetal1 shapes of the block, as the table below gives. They run north to south between
6.00 and 1413.70 um from the die's south edge (the ``VSS`` ring side from 12.00 to 1407.70 um). They end inside the die
outline and are reached from above through TopVia2, not by abutment.

.. list-table::
   :header-rows: 1

   * - net
     - shapes
     - width (um)
     - centres from the die's west edge (um)
   * - ``VDD``
     - 27 straps and 2 ring sides, 29 pin shapes
     - 3.00 and 4.00
     - straps 76.70 to 2042.30 every 75.60, ring 8.00 and 2100.80
   * - ``VSS``
     - 28 straps and 2 ring sides, 30 pin shapes
     - 3.00 and 4.00
     - straps 38.90 to 2080.10 every 75.60, ring 14.00 and 2094.80

The static IR drop of the sign-off run is 0.059% (0.711 mV) on ``VDD`` and 0.063% (0.754 mV) on ``VSS`` against the
specification's 3% per rail, at the typical corner (1.20 V) with the streaming power given under "Power" (92.39 mW),
as printed in ``build/signoff/s160/ir/VDD.log`` and ``VSS.log``. That analysis holds each
TopMetal1 pin shape at the ideal supply voltage over its whole area, as if the chip fed each pin shape along its whole
length with no resistance. The figure covers the block's own grid below its pins and nothing above them.

The chip must provide:

- TopMetal2 straps, running east to west, that cross all ``VDD`` and ``VSS`` pin shapes, with TopVia2 at each
  crossing. A 3.00 um pin takes one column of TopVia2 (0.9 um vias with 0.5 um enclosure in both metals).
- A strap pitch, via count and feed from the pads or bumps that keep the chip's own drop to the block's pins within the
  chip's budget. The block uses almost none of the 3%, but the drop along the TopMetal2 straps and through TopVia2 was
  not analysed, because the chip's pad and bump positions are not known.

TopMetal2 is reserved for the chip, and the block holds no shape on it (the top-metal check of ``make s160-checks``).
The kit's wide-line space on TopMetal2 (rule TM2.bR, 5 um between two lines where one is wider than 5 um and they run
side by side for more than 50 um) is left to the chip, whose lines are the only ones on TopMetal2 over the block.

Clocks
------

Both clock pins are plain inputs that feed the block's own trees. The two clocks are unrelated, and the crossings
between them is handled inside the block (``doc/plan.rst``, "Clocks and resets"). The chip must not time paths between
them. The constraints drive each input, the clocks included, from an ``sg13g2_buf_4``.

The insertion delay is the arrival of the rising edge at each register and SRAM clock pin, midway between its early and
late arrival. It is measured by ``scripts/clock_insertion.tcl`` (``make s160-integration-figures``, openroad with 4
threads) on ``build/s160/final/tfa_top.def`` with ``constraints/func_s160.sdc``, propagated clocks and the SPEF of each
corner. The clock gates are not counted as sinks.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - count
     - slow min / mean / max (ns)
     - fast min / mean / max (ns)
   * - ``clk``
     - registers
     - 11,882
     - 1.462 / 1.527 / 1.600
     - 0.577 / 0.607 / 0.645
   * - ``clk``
     - SRAM clock pins
     - 6
     - 1.337 / 1.352 / 1.374
     - 0.521 / 0.532 / 0.540
   * - ``cfg_clk``
     - registers
     - 122
     - 0.729 / 0.737 / 0.748
     - 0.282 / 0.292 / 0.302

Slow is 1.08 V and 125 C with the slow SPEF, and fast is 1.32 V and -40 C with the fast SPEF. The sign-off command
extracts its own parasitics and gives a mean clock arrival at the registers of 1.542 ns slow and
0.649 ns fast for ``clk``, and 0.734 ns slow and 0.297 ns fast for ``cfg_clk``
(``build/signoff/s160/report.json``). The skew of ``clk`` over its 11,882 register, 6 SRAM and 1,993 clock gate pins is
0.449 ns slow and 0.202 ns fast against a limit of 0.6 ns (``make s160-checks``).

.. list-table::
   :header-rows: 1

   * - pin
     - first cell
     - capacitance, slow (fF)
     - capacitance, fast (fF)
   * - ``clk``
     - one ``sg13g2_buf_8``
     - 104.0 to 105.3
     - 84.2 to 86.0
   * - ``cfg_clk``
     - one each of ``sg13g2_buf_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_8``
     - 52.9 to 55.0
     - 45.6 to 48.3

The capacitance is the pin and wire load of the clock net at the port (``make s160-integration-figures``). Most of the
load on ``clk`` is the wire to its first buffer, which is placed near the centre of the block.

Port timing
-----------

The specification's budgets are set in ``constraints/func_s160.sdc`` and ``constraints/shift.sdc``. They are the
absolute times of release 1.2, so at the 6.25 ns period of ``clk`` each core-clock port leaves the block 1.02 ns less
of the cycle than at 7.2727 ns. Each budget counts from the mean clock arrival at the block's own registers. A chip that
meets the budgets therefore brings its clock to the block's clock pin earlier than to its own registers by the block's
mean insertion delay (table above). In ``func`` the outputs carry 10 fF, the result stream 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block, ``func``
     - left to the block, ``func``
   * - ``smp_data``, ``smp_slot``, ``smp_valid``
     - ``clk``
     - input 3.3 ns
     - 2.95 ns of the 6.25 ns period
   * - ``drv_data``, ``drv_valid``, ``drv_abort``
     - ``clk``
     - output 2.9 ns
     - 3.35 ns of the 6.25 ns period
   * - ``res_data``, ``res_valid``, ``res_last``, ``res_ready``
     - ``clk``
     - 4.0 ns each way
     - 2.25 ns of the 6.25 ns period
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 10 ns each way
     - 10 ns of the 20 ns period
   * - ``scan_in``, ``scan_out``
     - chain's clock (chain 7 ``cfg_clk``, the others ``clk``)
     - 1.0 ns each way
     - 5.25 ns of 6.25 ns, 19 ns of 20 ns for chain 7
   * - ``rst_n``
     - ``clk``, input delay 0
     - none, no hold check
     - 6.25 ns from the pin to its two synchronizers
   * - ``cfg_rst_n``
     - none
     - none, no hold check
     - 6.25 ns from the pin to its reset synchronizer
   * - every port in ``shift`` (both clocks at 25 MHz)
     - the port's clock
     - 10 ns each way
     - 30 ns of the 40 ns period

The block's share of the period also carries the 0.22 ns setup uncertainty of the constraints.

The Liberty views (``build/s160/views/tfa_top_slow_1p08V_125C.lib`` and ``tfa_top_fast_1p32V_m40C.lib``, built from the
final layout and its slow and fast SPEF) give the timing of the ports against the clock edge at the block's clock pin.
The figures below are read from them by ``scripts/liberty_ports.tcl`` (``make s160-integration-liberty``), which
instantiates the Liberty cell once under the clocks, drivers and loads of ``constraints/func_s160.sdc`` and removes the
derate. One pin stands for each interface.

The margin is what is left beyond the budget when the chip's clock reaches the block's clock pin earlier than its own
registers by the block's mean insertion delay ``L`` (1.527 ns slow and 0.607 ns fast for ``clk``, 0.737 ns and 0.292 ns
for ``cfg_clk``) and the chip applies the constraints' uncertainty (0.22 ns setup, 0.05 ns hold). The period is
``T`` (6.25 ns for ``clk``, 20 ns for ``cfg_clk``) and the budget ``B``.

- An input with setup ``s`` and hold ``h`` has ``T - 0.22 - s - L - B`` for setup and ``L - h - 0.05`` for hold.
- An output with clock-to-output ``c`` (late) and ``e`` (early) has ``L + T - 0.22 - c - B`` for setup and
  ``e - L - 0.05`` for hold.

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - budget (ns)
     - Liberty, slow (ns)
     - Liberty, fast (ns)
     - margin setup, slow / fast (ns)
     - margin hold, slow / fast (ns)
   * - ``smp_data[0]``
     - ``clk``
     - 3.3 in
     - setup -0.317, hold 0.726
     - setup -0.180, hold 0.340
     - 1.52 / 2.30
     - 0.75 / 0.22
   * - ``res_ready``
     - ``clk``
     - 4.0 in
     - setup 0.101, hold 0.805
     - setup 0.038, hold 0.330
     - 0.40 / 1.38
     - 0.67 / 0.23
   * - ``reg_wdata[0]``
     - ``cfg_clk``
     - 10 in
     - setup 0.039, hold 0.216
     - setup 0.030, hold 0.067
     - 9.00 / 9.46
     - 0.47 / 0.18
   * - ``drv_data[0]``
     - ``clk``
     - 2.9 out
     - clock to output 3.119 late, 2.903 early
     - clock to output 1.184 late, 1.095 early
     - 1.54 / 2.55
     - 1.33 / 0.44
   * - ``res_data[0]``
     - ``clk``
     - 4.0 out
     - clock to output 2.433 late, 2.317 early
     - clock to output 0.962 late, 0.910 early
     - 1.12 / 1.68
     - 0.74 / 0.25
   * - ``reg_rdata[0]``
     - ``cfg_clk``
     - 10 out
     - clock to output 1.454 late, 1.397 early
     - clock to output 0.577 late, 0.551 early
     - 9.06 / 9.49
     - 0.61 / 0.21

All margins are positive, and the views meet the specification's budgets at these pins at both corners at the 6.25 ns
period. The smallest setup margin is that of ``res_ready`` at the slow corner (0.40 ns), whose 4.0 ns budget leaves the
block 2.25 ns of the period. The margins leave out the 5% derate that the chip applies to the view's arcs, which takes
up to 0.16 ns from the slowest clock-to-output (``drv_data`` at the slow corner). The smallest hold margins (0.18 to
0.25 ns at the fast corner) hold only while the chip's clock at the block's pin leads its own registers by the block's
mean insertion delay, as the budgets assume.

Resets
------

The reset rules are given in ``doc/interface.rst`` ("Resets"), including the minimum assertion length, the power-up hold
of ``rst_n`` and the behaviour of a reset during a register transfer. Because each reset is synchronized inside the
block, the chip may assert and release both without reference to either clock. ``rst_n`` may be asserted at any time,
also during a register transfer and while the tables are accessed, in every release. The one rule of order is that at
power-up and after a scan test ``cfg_rst_n`` must fall no later than ``rst_n`` rises at the pin, so that the core's
acknowledge starts low. After a core reset that met a ``TABLE_DATA`` transfer, software writes quarter-wave entry 0 and
the intended entry again, since the transfer may be made after the reset at entry 0.

``rst_n`` drives two synchronizers in ``clk``: the reset synchronizer of the core and a two-flop synchronizer whose
output resets the registers that drive the table SRAMs at clock edges (``u_core_reset_sync.clocked_stage1_q`` and
``clocked_stage2_q``). The pin reaches the D pin of the second synchronizer's first flop, which is a timing endpoint
only when the pin has a clock, so the functional constraints give ``rst_n`` an input delay of 0 against ``clk``. The
pin's requirement is still the maximum delay under "Port timing", with no hold check. A chip's crossing check should
treat the two flops of the reset synchronizer and the first flop of the other as the ends of the ``rst_n`` crossing, as
the block's sign-off does.

After power-up the chip holds both resets for the interface's minimum, releases them, and then loads both tables and the
registers over the register port before the first sweep (``doc/interface.rst``, "Register port").

Scan and test
-------------

Every flip-flop is a scan flip-flop, stitched by location into eight chains. ``scan_en`` selects shift in the scan
flip-flops and opens the test enable of the clock gates, which keeps the gated clocks running while shifting.
``test_mode`` bypasses the reset synchronizers of both resets. Both must be 0 in functional use, and both are 1 in the ``shift`` mode,
in which both clocks run at 25 MHz. The chain lengths below are counted in
``build/s160/place/reports/6_scan_chains.txt``, which lists each chain in order from ``scan_in`` to ``scan_out``. The
``scan_out`` pins follow the last flip-flop of their chain and toggle in functional use as well.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - ports
   * - 0 to 2
     - ``clk``
     - 1,698 each
     - ``scan_in[n]``, ``scan_out[n]``
   * - 3 to 6
     - ``clk``
     - 1,697 each
     - ``scan_in[n]``, ``scan_out[n]``
   * - 7
     - ``cfg_clk``
     - 122
     - ``scan_in[7]``, ``scan_out[7]``

The scan shift check of ``make s160-checks`` flushed a pattern through all eight chains of the final netlist (12,004
flip-flops, 3,476 shift cycles) and passed. No test patterns were generated and no fault coverage is
known. Capture with ``test_mode`` high and ``scan_en`` low is in neither constraint mode and was not timed.

The SRAMs have no test access from the block's pins. The wrappers (``s160/rtl/tfa_sram_64x64.sv``,
``s160/rtl/tfa_sram_256x32.sv``, ``s160/rtl/tfa_sram_256x48.sv``) tie the macros' pins as follows.

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all 0
   * - ``A_BM`` (bit mask of the functional port)
     - all 1, all bits written
   * - ``A_DLY``
     - 1

The two tables can be written and read back through the register port (``TABLE_ADDR`` and ``TABLE_DATA``). The four
state memories are reached only by the lanes, and their contents show only in the result records.

Power
-----

The sign-off power figure is 92.39 mW at the typical corner (1.20 V, 25 C) in ``func``, with all pins annotated
from the activity of the final netlist in the testbench's ``workload`` run, over the window in which frames stream
(``build/signoff/s160/report.json``).

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - clock network
     - 22.74
   * - sequential cells
     - 29.14
   * - combinational cells
     - 14.31
   * - SRAMs
     - 26.21
   * - total (internal 71.13, switching 21.24, leakage 0.02)
     - 92.39

The ``workload`` run (seed 1) runs ``clk`` at 6.25 ns and ``cfg_clk`` at 20 ns. It loads the tables and registers,
then sends 116 frames without a gap at one frame every 128 cycles, the block's full rate and faster than the converters'
one frame every 156.25 cycles at 160 MHz, and ends with 4 valid points and 64 records. The window runs from the first
beat of the sweep's first frame to the first beat of the frame after the one at whose arrival the sweep ends:
113 frame periods, 14,464 ``clk`` cycles (84.816 us to 175.216 us, printed by the run as ``stream_start_ns`` and
``stream_end_ns`` and named in the ``[power]`` table of the sign-off configuration). Every pin toggles or holds a known
value in that window. Reset, set-up and the end of the run, in which the lanes are idle and gated, fall outside it.
The average over the whole run (30,537 cycles, ``make power-whole-run POWER_CONFIG=signoff/tfa_s160.toml``) was not
measured on this layout. The activity comes from a simulation without cell delays and leaves glitch power out.

Estimates
---------

The following figures rest on an abstract or typical-only model and are estimates.

- SRAM layout. The kit's SRAM GDS files leave four corner, edge and connection cells of the bit array empty
  (``RM_IHPSG13_1P_BITKIT_16x2_CORNER``, ``_EDGE_TB``, ``_LE_con_corner`` and ``_LE_con_edge_lr``). ``flow/gds.py``
  admits them through ``GDS_ALLOW_EMPTY`` in ``flow/stages.mk``, and ``build/s160/final/tfa_top.gds`` is not a complete
  mask layout of the six SRAMs. DRC and LVS treat the SRAMs as black boxes, and their insides were not checked.
- SRAM timing corners. The kit's fast SRAM views are characterized at 1.32 V and -55 C, while the fast standard cells
  are at 1.32 V and -40 C. The fast corner combines the two and does not model the SRAMs' hold and clock-to-output at
  -40 C exactly.
- Parasitic corners. The extraction rules are nominal only. The slow and fast SPEF scale the nominal capacitance by 1.12
  and 0.88 (``RC_SCALE_SLOW`` and ``RC_SCALE_FAST`` in ``flow/stages.mk``) and keep the nominal resistance. The slow and
  fast wire delays are therefore a spread around the nominal extraction, not extractions at the kit's RC corners.
- Power and IR drop. Both are at the typical corner only, from zero-delay activity, and the IR drop assumes the ideal
  feed described under "Supply".
- Metal density. The sign-off DRC did not check density, and the block holds no metal fill. Density and fill over the
  block are left to the chip's tape-out flow.

Liberty against the block's timing
----------------------------------

The Liberty views are written from the routed block in the functional mode, one corner to a session, with that
corner's parasitics, propagated clocks and the constraints without input drivers, because a driver would be counted
into every arc. The table compares, at six ports, each view's figure with the block's own timing of the same path in
that session (``build/s160/views/compare.rst``, written by ``make s160-views``, which fails on a difference over
10 ps). Setup and
hold leave out the clock uncertainty, which the views leave to the chip's clocks. Setup and hold in the views include
the block's 5% derates, and clock to output carries none, so the chip derates those arcs as it does any cell's.

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - slow, Liberty / block (ns)
     - fast, Liberty / block (ns)
   * - ``smp_data[0]``
     - setup (``clk``)
     - -0.2547 / -0.2552
     - -0.1615 / -0.1614
   * - ``smp_data[0]``
     - hold (``clk``)
     - 0.6490 / 0.6483
     - 0.3175 / 0.3176
   * - ``res_ready``
     - setup (``clk``)
     - 0.1619 / 0.1612
     - 0.0557 / 0.0550
   * - ``res_ready``
     - hold (``clk``)
     - 0.7378 / 0.7367
     - 0.3110 / 0.3110
   * - ``reg_wdata[0]``
     - setup (``cfg_clk``)
     - 0.0736 / 0.0711
     - 0.0377 / 0.0437
   * - ``reg_wdata[0]``
     - hold (``cfg_clk``)
     - 0.1757 / 0.1757
     - 0.0572 / 0.0573
   * - ``drv_data[0]``
     - clock to output, late / early (``clk``)
     - 3.0318 / 3.0305, 2.8160 / 2.8158
     - 1.1593 / 1.1590, 1.0702 / 1.0705
   * - ``res_data[0]``
     - clock to output, late / early (``clk``)
     - 2.3459 / 2.3438, 2.2307 / 2.2305
     - 0.9373 / 0.9370, 0.8856 / 0.8856
   * - ``reg_rdata[0]``
     - clock to output, late / early (``cfg_clk``)
     - 1.3933 / 1.3924, 1.3376 / 1.3379
     - 0.5617 / 0.5610, 0.5360 / 0.5361

The largest difference is 6.0 ps (``reg_wdata[0]`` setup at the fast corner). In ``func`` the views give ``scan_en``
and ``test_mode`` no arcs, because both are held at 0 by case analysis, and ``rst_n`` and ``cfg_rst_n`` setup arcs only.
No view of the ``shift`` mode or of the typical corner is made. The slow view gives a minimum period of 6.07 ns for
``clk``, 0.18 ns inside the 6.25 ns period. In the slow view ``test_mode`` presents 0.252 pF at its pin, ``clk``
0.105 pF, ``cfg_clk`` 0.055 pF, ``scan_en`` 0.044 pF and ``res_ready`` 0.012 pF, and every other pin 0.006 pF or
less.
