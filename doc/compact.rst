Compact outline
===============

Release 1.4 is release 1.3 in a smaller die. The RTL (``s160/rtl``), function, register map, clocks, modes, port budgets,
pin edges and pin order are those of release 1.3, and the core clock stays at 6.25 ns. The die is a 1.5:1 rectangle,
long side west-east, of at most 2,280,000 um2, which is 24% below the 2,993,860 um2 of releases 1.0 to 1.3. The
specification's outline at 53% starting utilization still holds for releases 1.0 to 1.3; the compact outline belongs to
release 1.4 alone, and its limits are ``signoff/tfa_area1.limits.toml``. The flow settings that differ from release 1.3
are set in ``flow/area1.mk``, and each is derived below.

Die and core
------------

The floorplan keeps the 20 um inset of every edge for the supply ring, the site of 0.48 x 3.78 um, and the core origin on
the site grid (20.16, 22.68). A die of 1.5:1 and 2,280,000 um2 would be 1849.32 x 1232.88 um. Its core, 1809.32 x
1192.88 um, is cut down to whole sites and rows: 3,769 sites (1809.12 um) by 315 rows (1190.70 um).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
   * - die
     - 2108.80 x 1419.70 um, 2,993,860 um2, 1.485:1
     - 1849.12 x 1230.70 um, 2,275,712 um2, 1.502:1
   * - core
     - 2068.80 x 1379.70 um, 2,854,323 um2 (4,310 sites, 365 rows)
     - 1809.12 x 1190.70 um, 2,154,119 um2 (3,769 sites, 315 rows)
   * - standard cells at synthesis, flops as scan flops
     - 1,187,815 um2
     - 1,187,815 um2 (the same netlist)
   * - macros
     - 322,295 um2
     - 322,295 um2
   * - starting utilization
     - 52.9%
     - 70.1%
   * - final utilization (release 1.3: 1,332,953 um2 of cells after the tree and repair)
     - 58.0%
     - about 77% if the cells grow as in release 1.3

The 1.5:1 ratio is set on the die, since the outline is the die. The core is then 1.519:1. A 316th row with the same
3,769 sites would put the die 2,702 um2 over the limit, and with 3,764 sites it would leave only 240 um2 under it, so
315 rows are taken. The floorplan check holds the derivative to these figures: utilization 70% within one point, the die
within 1% of 1.5:1, the die area at most 2,280,000 um2 and the 20 um inset.

Macros and data flow
--------------------

The core is 1809.12 um wide, above the 1,610 um that two state SRAMs side by side need with the register channel, so the
floorplan of release 1.3 holds, with the same roles and orientations. Each edge carries two state SRAMs (784.48 x
64.36 um) flush with the core's corners: lanes 0 and 1 on the south edge (MX, pins north), lanes 2 and 3 on the north
edge (R0, pins south). Together with their 10 um halos they take 1,589 um of the width, and the channel between them is
239.84 um wide (219.84 um between the halos), against 499.52 um in release 1.3. The two tables stand in the spine, pins
south onto the sine source, 10 um above the core's centre line (y 631.26 um).

In releases 1.0 to 1.3 the gap between the tables has the register channel's width. Every net between the northern
lane bands and the rest crosses the table row on Metal2 or Metal4 through this gap or the two ends of the spine, since
nothing but Metal5 crosses a macro. Release 1.3's final layout has 1,201 vertical wires across the tables' middle: 656
in the gap, 218 at the west end and 197 at the east end. With the gap at the new channel's width (220 um between the
halos, 643 tracks after the router's 0.3 adjustment) the gap alone would need 94 to 102% of its tracks. The gap is
therefore set on its own (``PLACE_TABLE_GAP``): 420 um between the tables, 400 um between their halos, with the two
ends of the spine equal. The quarter-wave table is placed at x 207.84 um and the sweep table at x 1044.48 um. The gap
has about 1,170 tracks, so its 656 crossings need 56%, and each end (178 um, about 520 tracks) needs about 40%. The
gap's east edge lines up with that of the register channel above it, so the register nets run straight down through
it.

.. list-table::
   :header-rows: 1

   * - band
     - release 1.3 (um)
     - release 1.4 (um)
   * - south lane band, SRAM halo to core centre line
     - 97 to 712, 615 tall
     - 97 to 618, 521 tall
   * - north lane band, table halo to SRAM halo
     - 855 to 1,328, 473 tall
     - 760 to 1,139, 379 tall
   * - register channel between the north SRAMs
     - 499.52 wide
     - 239.84 wide
   * - gap between the tables, between halos
     - 480.16 wide
     - 400.00 wide
   * - spine ends, west and east, beside the table halos
     - 358 and 437 wide
     - 178 and 178 wide

The hazard paths shorten with the core. Distances are Manhattan, from the core's centre, where the frame controller and
sine source are placed, to the farthest load.

.. list-table::
   :header-rows: 1

   * - path
     - release 1.3 (um)
     - release 1.4 (um)
   * - ``lane_en`` to the farthest state SRAM's ``A_MEN`` (lanes 0 and 2)
     - 1,273
     - 1,049
   * - broadcast operand to the centre of the farthest lane band
     - 1,015
     - 838
   * - abort path, west pins to east pins
     - 2,109
     - 1,849

The lane enable closed with 1.392 ns and the broadcast with 2.746 ns in release 1.3, so both keep one driver and no
change is planned. The sine source moves about 180 um west with the quarter-wave table, which the broadcast's margin
covers. The abort stages keep their places (input at the west pins, mid-die at the centre, east and output
at the east pins), and each hop is 12% shorter.

Pins
----

Each port keeps its edge and order. A pin beside a state SRAM cannot reach the core below Metal5, so the pins spread
over the stretches of each edge that no macro shadows, at a whole number of tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - free stretch (um)
     - pitch, release 1.3 (um)
     - pitch, release 1.4 (um)
   * - west
     - 99
     - Metal3
     - 1,042
     - 12.60
     - 10.50
   * - east
     - 93
     - Metal3
     - 1,042
     - 13.02
     - 11.34
   * - north
     - 77
     - Metal2
     - 220
     - 6.24
     - 2.88
   * - south
     - 20
     - Metal2
     - 220
     - 20.00
     - 11.52

The north pins come closest, six Metal2 tracks apart, with the register port's input and output registers beside them
in the channel.

Power grid
----------

The grid is that of release 1.3 in form: Metal1 rails, Metal5 straps every 20 rows (75.6 um) and TopMetal1 straps
3.0 um wide at the same pitch carrying the supply pins, a Metal5 and TopMetal1 ring in the inset, and Metal5 straps
2.0 um wide every 10 um over each SRAM crossing its Metal4 supply pins. TopMetal2 is left to the chip.

Release 1.3 drew 92.96 mW while frames streamed and dropped 0.075% on VDD and 0.071% on VSS with ideal supplies on the
TopMetal1 pins. The drop in a rail between two straps grows with the current per unit area and with the square of the
strap pitch. At the same power in 75% of the core area the current density is 1.33 times higher, so the same pitch
gives about 0.10% per rail, and a pitch twice as wide about 0.40%. Either is far inside the 3% limit. The pitch is kept
at 75.6 um, because the Metal5 straps of both nets take 3.2% of that layer (about 5% of its tracks with their spacing)
and a wider pitch would free less than 3% of Metal5 for a fourfold drop. The SRAM straps are set by the height of the SRAMs' ``VDDARRAY!`` pins and do not change.

Clock tree
----------

The tree is built as in release 1.3: clock gates split until each copy drives at most 8 sinks within 200 um, leaves of
at most 8 sinks, a skew bound of 0.15 ns (``CTS_MAX_SKEW``), the last delay buffer of each SRAM's branch removed after
the tree, and the buffers below the gates made ``sg13g2_buf_8``. Release 1.3 read 0.444 ns of skew at the slow corner
with the gates' clock pins, so the 0.15 ns margin against the 0.6 ns limit asks for 0.45 ns or less. The clock pin
stays near the south edge's centre (x 941.76 um), and the farthest sink is 2,132 um from it (Manhattan), against
2,434 um in release 1.3.

A shorter tree does not by itself shrink the skew. Release 1.3's 0.444 ns is the latest register (1.835 ns) less the
earliest clock-gate pin (1.391 ns), and the gates lead their registers by the gate and the buffer below it, which the
8-sink, 200 um split sets and the die size does not. A denser layout can also load the buffers below the gates more.
The own skew check runs on the first tree of every trial at both corners. If it reads more than 0.45 ns, the latest
registers and the earliest gates are read from it, and the measures kept ready are the sizing of the buffers below
the gates where the latest registers hang (as ``GATE_BUFFER_RESIZE`` did in release 1.3) and a shorter split span for
the gates farthest from the root.

The trials (``runs/area1.rst``) found two causes and kept a measure for each. The latest registers of the first tree
sat behind gates whose buffer was ``sg13g2_buf_2``, so the resize below the gates takes ``sg13g2_buf_2`` to
``sg13g2_buf_8`` as well as ``sg13g2_buf_4``. The next latest sat on leaf nets whose cluster took registers on both
sides of a table, so that the leaf wire ran round the table's corner. Right after the tree is built, each register
whose leaf driver lies across a macro (both L-shaped routes between them cross one) moves to the nearest leaf net on
its own side with room under the fanout limit (``CTS_REHOME_BLOCKED``). Clock gates stay where the tree put them,
since their branches were balanced below them.

Routing and placement density
-----------------------------

Signals use Metal2 to Metal5 with a layer adjustment of 0.3 for the global router. Release 1.3's global route used
571,344 of 2,034,668 track segments (28.1%, 5.62 m of wire), and its tightest gcell reached 96% of what the detailed
router can fill. The capacity scales with the core area, to about 1,535,000 segments. Local nets keep their length and
long nets shrink with the core's side, so the demand is estimated at 90% of release 1.3's, about 514,000 segments, or
33.5% of the capacity.

Over the SRAMs only Metal5 crosses, and it runs west-east. The SRAM straps there are 2.0 um wide every 5 um, VDD and
VSS in turn, which blocks about half of Metal5 and leaves 10 to 12 tracks per 10 um for west-east nets over the state
SRAMs and the tables.
No north-south net can cross an SRAM, so the register port's nets to the centre run through the 240 um register
channel and on between the two tables.

The free area for standard cells is the core less the macros and their halos, 1,771,609 um2. The synthesized cells fill
67% of it at the start and, growing by 12% as in release 1.3, 75% at the end. Global placement aims at a density of
0.75 (0.60 in release 1.3, which 67% of cells cannot fit). That keeps each lane within its band, but it leaves no
headroom: a bin placed at 0.75 ends near 0.84 after the tree and repair. The run record therefore reads the congestion
map after global routing in every trial, and a trial with overflow or a region above what the detailed router can fill
is not routed. The measures kept ready are a lower placement density (down to 0.70, near the average) and padding on
the cells of the crowded region.

Targets
-------

Every figure is set before the first layout, and the run record compares each trial with it.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (measured)
     - release 1.4 (target)
   * - placed timing at global placement, slow corner
     - within 5% of 6.25 ns
     - WNS no worse than -0.31 ns
   * - setup slack at sign-off, SRAM read paths
     - 0.195 ns
     - 0.10 ns or more
   * - setup slack at sign-off, paths with logic
     - 0.266 ns (0.146 ns in the flow's final timing)
     - 0.30 ns or more (the figure of review row S-1), which release 1.3 missed with a repair margin of 0.1 ns; the
       repair margin is raised to 0.2 ns (``SETUP_SLACK_MARGIN``), since sign-off read release 1.3 about 0.12 ns
       better than the flow
   * - hold slack at sign-off
     - 0.045 ns fast, 0.290 ns slow
     - 0 or more at both corners; 0.03 ns or more at the fast corner in the flow's final timing
   * - skew at the slow corner with the gates' clock pins
     - 0.444 ns
     - 0.45 ns or less (0.15 ns margin)
   * - wire length after detailed routing
     - 4.17 m
     - 4.0 m or less
   * - global route overflow
     - 1
     - 0 before detailed routing
   * - power while frames stream, typical corner
     - 92.96 mW
     - 96.55 mW or less; about 93 mW expected, since shorter wires save under 1 mW of release 1.3's 21 mW of
       switching power and the higher repair margin adds cells
   * - static IR drop per rail
     - 0.075% VDD, 0.071% VSS
     - 3% or less; about 0.10% expected
   * - final utilization
     - 58.0%
     - 78% or less, so that detailed routing finds room

Results
-------

These are the figures of the first sign-off of release 1.4, at commit ``ec6f90e``. The layout with the port mends
replaced it, and its sign-off figures are in the README ("Releases").

The release layout is trial 9 of ``runs/area1.rst``. Its figures come from the sign-off run of ``signoff/tfa_area1.toml``
in the clean-checkout run of ``runs/release-1.4.rst`` (SIGNOFF PASS, 31 checks), the own checks of
``make area1-checks`` and the setup paths by group of ``make area1-period``.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - release 1.4
     - release 1.3
   * - die
     - at most 2,280,000 um2, 1.5:1
     - 1849.12 x 1230.70 um, 2,275,712 um2
     - 2108.80 x 1419.70 um, 2,993,863 um2
   * - utilization at the floorplan / after routing
     - 70% / 78% or less
     - 70.1% / 77.4%
     - 52.9% / 58.0%
   * - placed timing, slow corner
     - WNS -0.31 ns or better
     - -0.18 ns
     - +0.16 ns
   * - global-route overflow
     - 0
     - 24 gcell edges over the adjusted capacity by one to three tracks, all with free tracks
     - 1
   * - setup slack at sign-off, SRAM read paths
     - 0.10 ns or more
     - 0.145 ns (sweep table read data)
     - 0.195 ns
   * - setup slack, paths with logic (slow parasitics of the flow)
     - 0.30 ns or more
     - 0.162 ns (lane 0 multiplier), missed
     - 0.266 ns, missed
   * - hold slack at sign-off
     - 0 or more at both corners
     - 0.075 ns fast, 0.296 ns slow
     - 0.045 ns fast, 0.290 ns slow
   * - skew with the gates' clock pins
     - 0.45 ns or less
     - 0.435 ns slow, 0.179 ns fast
     - 0.444 ns slow, 0.205 ns fast
   * - wire length after detailed routing
     - 4.0 m or less
     - 3.73 m
     - 4.17 m
   * - power while frames stream, typical corner
     - 96.55 mW or less (about 93 mW expected)
     - 93.22 mW (clock network 23.72 mW)
     - 92.96 mW (23.40 mW)
   * - static IR drop, ``VDD`` / ``VSS``
     - 3% or less (about 0.10% expected)
     - 0.076% / 0.079%
     - 0.075% / 0.071%

Every requirement is met at 6.25 ns: setup at the slow corner, hold at both, both modes, port budgets, the lane enable,
broadcast and abort paths with no exception (``doc/hazard_paths_area1.rst``), 128 cycles per frame, an abort latency
of 6 cycles in two runs, signals on Metal2 to Metal5 with no TopMetal2 shape, DRC with no waiver, LVS, antennas, full
scan with balanced chains, coverage and mutants. Three targets of this plan are missed. The paths with logic keep
0.162 ns, not 0.30 ns. The worst of them spends about 1.43 ns in a chain of four ``sg13g2_buf_1`` cells that the
timing repair put on it, and the repair margin of 0.2 ns did not remove them. Its launch and capture registers sit
behind gates and arrive 14 ps apart, so the buffers sized up below the gates after the tree, which were first taken
for the cause, move the gated registers by no more than 15 ps in the flow's estimate. The global route ends over the adjusted capacity at the
tables' corners, where gcells are partly covered by a table, but within the physical tracks, and the detailed route
has no violation. The register-only skew that the sign-off command reports rose from 0.155 to 0.354 ns, because one of
the three registers moved off a leaf net across a table, ``u_drive.step_size[20]``, went to a leaf net that the tree
reaches 0.2 ns earlier than the rest. It is the earliest register of the tree (1.222 ns at the slow corner, against
1.40 ns for every other), it is within the skew with the gates, and its paths meet setup and hold.
