First placement of the top
==========================

The top was floorplanned from its first synthesis (33,484 cells, 5,172 um2) with views of the four-lane tile
(99.36 x 90.99 um), which were the only placed views at the time, and placed with ideal clocks
(``make top-place``).

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - stage
     - WNS SS (ps)
     - TNS (ps)
     - setup misses
     - hold FF (ps)
   * - 1, scratch tile outline 62.2 x 91
     - 803.5 x 100.4
     - global placement
     - -279.8
     - -3,559
     - 67
     - not run
   * - 2, ``scan_en`` left free of case analysis
     - 1047.6 x 131.0
     - placed
     - -238.6
     - -25,580
     - 959
     - -8.7
   * - 3, ``scan_en`` held at 0 in the flow
     - 1047.6 x 131.0
     - placed
     - -109.8
     - -1,101
     - 46
     - -9.5

Run 2 timed ``scan_en`` into every tile's scan budget, and repair stalled on it, so the top keeps the case
analysis on ``scan_en`` in the flow. In run 3 the broadcast (worst +155.2 ps, ``east_row[8]_reg`` to
``u_tile_e3/bcast_row[8]``), stall (+621.8 ps) and compare-tree paths (+206.1 ps,
``u_tile_w1/res_error[13]`` to the level-1 register) all met. The misses were elsewhere:

.. code-block:: none

   -109.8 ps  dec_axi_arready -> decoder tile counter (14 OR3 levels after the port, 445 ps budget)
    -24.6 ps  u_core_reset.released_reg -> stall_tile[*]_reg across the die
     -5.2 ps  u_compare_tree.side_error[*]_reg -> code[*]_reg

The AR register of the decoder now loads only while no request waits, so ``dec_axi_arready`` only clears
``arvalid``. The stall copies take no reset, since the FIFO count is cleared in the first cycle of a reset and
the clock gates they feed stay open while it lasts. Both changes passed every bench run.

A global-route estimate of run 3 gave a total overflow of 1,091 (M6 569, M4 348, M2 174), horizontal, over
tiles W0 and E0 where the compare-tree buses cross.

Run 4 used the routed two-lane tile's views (71.28 x 90.99 um) and the RTL with both fixes. Solving the 8:1
strip for a center at 52% gave a die of 859.68 x 107.46 um (core 857.52 x 105.30 um) with a center 207.28 um
wide. Placed, setup met at SS with +28.9 ps and no TNS, hold at FF was -6.1 ps before the clock tree, and the
center sat at 45.7% (``make top-place``). The global-route estimate still showed an overflow of 1,116 and a
setup WNS of -60.0 ps after it, which the clock-tree and routing stages take on.
