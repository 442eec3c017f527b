Clock slew at the SRAM clock pins
=================================

The first routed run, ``route1``, built the tree with ``CTS_MAX_SLEW`` at 0.2 ns, an aim at the slow corner. Timed on
the extracted layout, the slowest clock edge at a register or SRAM pin was 159 ps at the typical corner, over the
sign-off limit of 150 ps there::

    clk      func_slow    flops 11939 1.574-1.759 srams 6 1.465-1.588 gates 150 0.727-1.349 | skew 0.294 with gates 1.032 | slew 0.263
    clk      func_typ     flops 11939 0.978-1.091 srams 6 0.900-0.985 gates 150 0.442-0.838 | skew 0.191 with gates 0.648 | slew 0.159

Both pins over 150 ps were SRAM clock pins on one leaf net, which the tree builder had clustered although the two macros
stand about 600 um apart:

.. code-block:: text

    Net clknet_leaf_33_clk
     Wire capacitance: 0.09
    Driver pins
     clkbuf_leaf_33_clk/X output (sg13g2_buf_4) (405, 1321)
    Load pins
     g_lane[2].u_lane.g_macro[0].u_sram.u_macro/A_CLK input (RM_IHPSG13_1P_64x64_c2_bm_bist) 0.00 (407, 1338)
     u_sine.u_table.u_macro/A_CLK input (RM_IHPSG13_1P_256x32_c2_bm_bist) 0.00 (590, 726)

The aim was lowered to 0.15 ns, so that the tree meets 150 ps at the slow corner itself and the typical corner keeps about a
third in hand, however the leaves fall. ``route3`` is the result. Because the placement was rebuilt between ``route1`` and
``route3``, ``route3-slew`` repeats ``route3`` with the old aim of 0.2 ns on the same placement.

.. list-table::
   :header-rows: 1

   * - run
     - aim (ns)
     - slew, slow (ps)
     - slew, typical (ps)
     - skew of flops and SRAMs, slow (ns)
     - setup (ns)
     - hold (ns)
     - area (um2)
   * - ``route1``
     - 0.2
     - 263
     - 159
     - 0.294
     - 0.853
     - 0.049
     - 1,594,877
   * - ``route3-slew``
     - 0.2
     - 198
     - 128
     - 0.295
     - 0.404
     - 0.049
     - 1,597,116
   * - ``route3``
     - 0.15
     - 185
     - 117
     - 0.309
     - 0.662
     - 0.062
     - 1,600,131

On this placement the aim of 0.2 ns would have passed, with 22 ps to spare, because no leaf joined distant macros. The
lower aim cost about 3,000 um2 more area. The clock slew was measured by the flow's own report, not yet by
sign-off's clock check.
