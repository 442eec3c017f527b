Hold margin
===========

``route1`` repaired hold after the tree and on the global routes with ``HOLD_SLACK_MARGIN`` at 0.1 ns. The fast corner
kept 0.100 ns on the global-route estimate and 0.049 ns once extracted, with the capacitance scaled by 0.88 as sign-off
scales it, so about 50 ps go between the estimate and the extracted layout. ``route2`` raised the margin to 0.15 ns to
keep more of it, together with the lower slew aim of ``route-clock-slew.rst``.

It took 4,439 hold buffers after the tree and 676 on the global routes, against 964 and 145 in ``route1``. Most of them
went onto scan paths, where one flop's output drives the next flop's scan input and the fast-corner hold slack sits
between 0.10 and 0.15 ns on thousands of such paths.

The repair's own counts are kept in ``tools/log-excerpts.rst``.

``route3-hold`` repeats the comparison on the placement of ``route3``:

.. list-table::
   :header-rows: 1

   * - run
     - margin (ns)
     - hold buffers
     - hold, fast, extracted (ns)
     - setup, slow, extracted (ns)
     - area (um2)
   * - ``route3``
     - 0.1
     - 880 + 188
     - 0.062
     - 0.662
     - 1,600,131
   * - ``route3-hold``
     - 0.15
     - 4,826 + 255
     - 0.090
     - 0.601
     - 1,639,829

The margin stays at 0.1 ns. Sign-off read 0.055 ns of hold on ``route3``, at the scan input of ``u_comp.target[8]``, so
the 28 ps that the higher margin adds are not worth 4,000 buffers and 3% of the cell area. About 1,070 hold buffers
remain, close to the 800 that the SRAM inputs were expected to need.
