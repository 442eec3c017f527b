Synthesis at three to six lanes
===============================

The first synthesis of the full RTL was run at every legal lane count, to set ``LANES`` and to check the floorplan's area
threshold before placement. Each netlist was built by ``make lanes`` (``tools/synth.tcl``, slow corner with the technology
LEF, registers kept, 8 threads) from the RTL whose sources hash to ``95ea4fc97de7`` (``cat rtl/*.sv | sha256sum``). Counts
and areas come from ``tools/cell_area.py`` on each netlist, which also adds the area of every flip-flop's scan twin.

Results
-------

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - flip-flops
     - state SRAMs
     - standard-cell area (um2)
     - with scan flops (um2)
     - macro area (um2)
     - cycles per frame
   * - 3
     - 50,158
     - 11,290
     - 6
     - 928,862
     - 1,093,043
     - 423,273
     - 192
   * - 4
     - 55,588
     - 12,061
     - 4
     - 1,013,470
     - 1,188,807
     - 322,295
     - 128
   * - 5
     - 61,630
     - 12,994
     - 5
     - 1,108,810
     - 1,297,645
     - 372,784
     - 128
   * - 6
     - 67,686
     - 13,926
     - 6
     - 1,204,867
     - 1,407,209
     - 423,273
     - 96

Cells count every instance of the netlist, macros, ties and buffers included. A lane costs about 6,000 cells and
95,000 um2 of standard cells. At three lanes a channel needs six windows, so the 96 state words of a lane take two
64x64 macros. The lines of ``build/synth/lanes/summary.txt`` for four lanes read::

    lanes 4 summary cells=55588 standard_cells=55582 logic_cells=52869 buffers_and_ties=2713 ... flops_to_swap=12061
    standard_cell_area_um2=1013470.2 scan_delta_um2=175336.4 scan_counted_area_um2=1188806.6 macro_area_um2=322294.9

Lane count
----------

Every count lies far above the planned 33,000 cells. Three lanes come nearest (50,158), but they take 192 cycles per frame,
which is 0.72 MS/s per channel against 1.024 MS/s converters and fails the locked goal of 128 cycles per frame. Of the
counts that keep the converter rate, four lanes come nearest, so ``LANES`` stays at 4 and the floorplan keeps its four
state SRAMs. Five lanes would add a macro and 6,000 cells for no rate.

The four-lane count is 1.68 times the plan. A build of the same RTL with every module kept apart (``make synth-modules``,
56,672 cells) puts it in these modules (a module's figures leave out the modules below it):

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - area (um2)
   * - ``tfa_dwell``
     - 10,721
     - 274,613
   * - ``tfa_mul``, four copies
     - 17,041
     - 236,648
   * - ``tfa_xfer``
     - 6,648
     - 78,670
   * - ``tfa_lane`` without its multiplier, four copies
     - 6,389
     - 126,226
   * - ``tfa_sine``
     - 2,795
     - 60,737
   * - ``tfa_regs``
     - 2,313
     - 48,809
   * - ``tfa_drive``
     - 2,270
     - 28,560
   * - SRAM wrappers, macros included
     - 168
     - 323,471
   * - other units
     - 8,327
     - 163,770

The dwell controller (4,410 flip-flops, 2,128 of them in its per-channel estimate entries and 1,104 in its snapshots) and
the 50 x 18 multipliers of the 49-bit states are the largest parts. Register keeping (``set_register_policy keep``) costs 4% of the cells and 2% of the area: the same RTL
and constraints built without it gave 53,357 cells, 11,759 flip-flops and 1,305,531 um2 in all.

Area against the floorplan
--------------------------

With every flip-flop counted as its scan twin, the four-lane netlist has 1,188,807 um2 of standard cells, above the
594,000 um2 at which two state SRAMs fit side by side on the north and south edges. The floorplan with two state SRAMs on
each edge therefore holds. At 53% utilization with the 322,295 um2 of macros, the core comes to 2.85 mm2, 2,068 um by
1,379 um at 1.5:1, against 1.75 to 2.0 mm2 and 1,620 to 1,730 um in the plan. The standard-cell budget of 600,000 to
750,000 um2 is exceeded by 1.6 to 2 times, before the clock tree and repair add their usual 15 to 20%.

Not checked
-----------

The counts are of synthesized netlists, before scan insertion, clock tree and repair. The RTL was still being completed
when these runs were made, so later RTL moves the figures. Whether the larger core changes the outline, the power grid or
the timing of the hazard paths across it is for the plan's review.
