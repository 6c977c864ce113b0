Clock tree of the top
=====================

The tree builder alone put the SRAMs and the tiles' clock pins on one macro tree, well apart from the top's
registers, so the top's clock stage (``flow/top/cts.tcl``) takes the SRAM and tile clock pins off the clock net
first. The tree builder then builds the register tree, the SRAMs hang on the nearest register-tree leaf, and a
trunk leaves the south-center pin with one BUFx12 in each channel, driving the next trunk buffer and a BUFx4
beside that channel's tile clock pin. Rounds of measured BUFx2 delay chains then make every tile pin lead the
top's mean register arrival by the tile's own insertion (190.4 ps at SS).

Two faults came up on the way. The tree builder treats the 30 clock gates as macros on a tree of their own, and
delaying only the register root left their enables 500 ps short, so the delay now sits ahead of every root but
the trunk. It also cloned the test clock mux, and the registers behind the clone fell out of the generated clock
``pclk``, which read as a false -758 ps until the script merged the clone back.

The balanced tree (61 delay buffers) reached the top's registers at 580.7 ps on average at SS and 341.2 ps at
FF. The tile pins sat at 382 to 398 ps at SS, so the tiles' flops see about 572 to 588 ps, and at 226 to 250 ps
at FF (339 to 363 ps). After repair the stage read setup +6.0 ps and hold +14.6 ps (``6_cts.rpt``), with 46,489
cells, many of them hold buffers on the scan hops. Isolated flops in the far channels, such as the stall and
reset copies, arrive about 170 ps after the mean (``tile_reset[6]_reg`` at about 747 ps), so the 100 ps skew
target across the hierarchy is expected to fail until those flops get a delayed branch of their own from the
trunk buffer of their channel.

Global routing (``make top-route``) finished with no overflow on any layer (M2 36.8% to M7 4.8% used, 825 mm of
wire), and repair at global route took setup from -263.4 ps to +10.3 ps. Hold repair and detailed routing
were still running when the work stopped.

Channel leaves and the APB roots
--------------------------------

A look at every register's arrival on that tree showed two more faults. ``all_registers -clock clk`` also
returned the register block's flops, which only ``pclk`` reaches, so the stage report's range of 540.8 to
1180.8 ps at SS was mostly theirs; the report and ``scripts/clock_skew.tcl`` now keep a pin only when ``clk``
is among its clocks. On the core clock alone the top's registers spanned 540.8 to 746.7 ps, and all of the
late end was the 14 flops in the six outer channels.

The clock stage now takes those flops off ``clk`` before the tree is built and hangs each channel's flops on a
BUFx4 leaf driven by the channel's trunk buffer. The balance rounds then treat each channel leaf like a tile
pin, due at the register mean instead of ahead of it. The rounds also legalize before they measure, since
legalization moved arrivals by up to 20 ps.

The APB tree had its own fault. The tree builder cloned the test clock mux (a plain AO21) for the register
block's flops at the center, 420 um from the mux by the east pins, and the clone, merged back onto the mux's
output, put the two groups 380 ps apart at SS. Hold on ``apb_pready`` and ``apb_pslverr``, which count from
the mean, failed by 143 ps. A root buffer now sits at the mux and drives both roots, and a BUFx2 chain in
front of the early root brings the two groups within 4 ps.

The trial ran the new clock stage on p5's placement with the earlier tile views (run c1 in :doc:`runs`).

.. list-table::
   :header-rows: 1

   * - at 6_cts
     - p5
     - c1
   * - top registers at SS (ps)
     - 540.8 to 746.7
     - 545.2 to 643.8
   * - top registers at FF (ps)
     - 299.7 to 714.8 (with APB)
     - 302.7 to 356.7
   * - tile pins at SS (ps), due at mean less 190.4
     - 382.0 to 397.8
     - 387.4 to 397.1
   * - hold at FF after repair (ps)
     - +14.6
     - -22.0 (scan hops in the write master, left to the routing stage's repair)
   * - setup at SS after repair (ps)
     - +6.0
     - +6.5

Clock gates in the channels
---------------------------

The first top built with the signed-off tile (run p7 in :doc:`runs`) passed its clock stage (setup +5.2 ps,
hold +13.9 ps at ``6_cts``), but global routing with repair stalled: setup repair ended at -17.0 ps, and hold
repair started from -176.1 ps on 980 endpoints and made no progress in 30 minutes. The worst hold path, read
again on global-route parasitics, was a tile's ``res_code`` into the compare tree:

.. code-block:: none

    127.8  349.9 ^ clkbuf_leaf_3_clk/Y (BUFx8_ASAP7_75t_L)
    148.8  498.7 ^ u_compare_tree.u_node_e0_e1.u_data_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     22.1  520.9 ^ clkbuf_0_u_compare_tree.u_node_e0_e1.data_clock/Y (BUFx12_ASAP7_75t_L)
                  -170.7   slack (VIOLATED)

``clkbuf_leaf_3_clk`` stood at x = 619 um in the channel E0|E1 and fed clock gates from x = 531 to 702 um,
across tile E0, where only M6 and M7 are free. The slow edge at the far gate made the gate itself take 149 ps.
The clock stage now moves each channel's clock gates, with the gated trees that the tree builder made behind
them, onto a BUFx4 leaf of that channel's trunk buffer, and the balance rounds bring a flop behind each such
leaf to the register mean, as they do for the channel flops. Tree buffers that lost all their loads are
removed. In the rebuilt clock stage nine gates moved (two by W0, two by W2, three by E0 and two by E2) and
the rounds ended within -8.8 and +6.8 ps of due.

Global route with the gate leaves (run p8) took 20 minutes and 23 extra passes, and ended with no overflow on
any layer (M2 37.8%, M3 31.9%, M7 5.1% used, 850 mm of wire). Repair on its parasitics then left two faults,
and the run was stopped in hold repair:

.. code-block:: none

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -481.627 |   -29152.6 |   -32315.7 |    658 | scan_out[1]
    final |       8 |     281 |       25 |      6 |    12 |    +0.0% | -158.128 |   -24815.4 |     -158.1 |      1 | scan_out[1]
    [INFO RSZ-0046] Found 481 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -106.528 | -24689.441 | u_compare_tree.side_code[110]_reg/SI

- ``scan_out[1]`` takes the whole period in the functional mode, and chain 1 leaves tile W0's chain for the
  east edge, about 550 um away. In p7 repair brought it to -17.0 ps; here it stayed at -158.1 ps. Ending each
  top chain on a top flop beside its port, instead of on a tile's chain, would shorten the path to the pin.
- The gate leaves are balanced on one flop behind one gate each, and the top's registers now span 489.7 to
  654.4 ps at SS. Hold fails on the scan hops into the compare tree's gated flops (-106.5 ps on 481 endpoints),
  which arrive later than the flops ahead of them in their chains.
