First full sign-off of the tile
===============================

The tile was taken from placement to GDS (``make tile-final tile-views``) and judged by
``signoff run signoff/fbc_tile.toml`` at commit ``ca58752``'s flow, with the RTL before the pipeline arrays
were renumbered.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - hold FF (ps)
     - overflow
     - router DRC
     - cells
     - area (um2)
     - utilization
   * - 5_place (ideal clocks)
     - +19.6
     - -1.0
     - not run
     - not run
     - 26,616
     - 3,768
     - 58.3%
   * - 5_1_scan (ideal clocks)
     - +7.3
     - -0.6
     - not run
     - not run
     - 26,620
     - 3,768
     - 58.3%
   * - 6_cts
     - +1.9
     - +7.3
     - not run
     - not run
     - 29,874
     - 4,082
     - 63.1%
   * - 7_1_groute
     - +4.8
     - +13.3
     - 0
     - not run
     - 30,052
     - 4,096
     - 63.3%
   * - 7_final (extracted)
     - +27.4
     - +9.5
     - 0
     - 0
     - 30,052
     - 4,096
     - 63.3%

About 2,100 hold buffers went in with the clock tree, most of them on the QN-to-SI hops of the scan chains,
which took the utilization from 58% to 63%. The clock reaches the flops 190.4 ps after the pin at SS and
113.2 ps at FF, with 51 ps of skew and a clock slew of 32.7 ps.

The verdict was ``SIGNOFF FAIL fbc_tile``: 22 checks passed and rtl, structure, ir, drc and record failed.
Setup and hold passed in both modes at every corner (+27.4 ps and +9.5 ps), as did gate simulation, LVS,
routing and the grid.

.. code-block:: none

   rtl        140 of 3456 registers' next states differ
   structure  13 constant outputs (res_code[127:115]), 2 unread inputs (bcast_tag[4], test_mode)
   ir         drop/VDD 1.731 %, drop/VSS 1.853 % (at most 0.75), fed at assumed points 20 um apart
   drc        rule/V0.M1.AUX.3: 149 markers
   record     runs/signoff.csv has no row for fbc_tile

The ``rtl`` misses are all in or fed by ``subset``, a pipeline array declared ``[1:SUM_STAGE]``. Synthesis
numbered its registers from 0, so the check paired each register with its neighbour, while ``equiv`` (netlist
against synthesis) passed. The arrays now start at 0 with stage 0 as the input register's own beat, so every
register keeps its index.

The structure items are true of the design: the code layout leaves bits 115 to 127 zero, and the tile reads
neither the tag's tile-start bit nor ``test_mode``. They are now listed with those reasons.

For ``ir`` the feed points were first placed 20 um apart as a guess. Fed where the top's M8 straps actually
cross the tile's M5 straps (11.52 um apart for each rail), the drop is 0.927% on VDD and 0.900% on VSS
(``signoff run --only power,ir``), still above 0.75%. The worst cells sit at the tile's west and east edges
(``g_delay[4].beat[1]_reg`` at x = 0.8 um, ``row[1]_reg`` at x = 70.5 um), about 4.4 um beyond the outer strap
pair and fed from one side only. Strap pairs at the edges and wider M5 straps would cut this, but they change
the tile's supply pins, so the top's grid has to be built again with them.

The 149 ``V0.M1.AUX.3`` markers lie inside standard cells (``OR2x2``, ``AO21x1``, ``BUFx8``, most of them
flipped MX). The routed DEF holds no M1 wire besides the VIA12 landings on cell pins, so those landings next to
a cell's own V0 are the likely cause. That is not yet confirmed, and the markers are not yet mended.

Rebuilt tile
------------

The tile was rebuilt from synthesis with the renumbered arrays (``make tile-final tile-views
fbc_tile_BUILD=build/tile2``) and judged with ``signoff run signoff/fbc_tile.toml -D build=build/tile2``. It
came out at setup +28.0 ps and hold +9.8 ps (``7_final.rpt``), 30,206 cells, 4,110 um2 and 63.6%, with the
clock 200.4 ps behind the pin at SS. In that run rtl (its one failing item was the pending row that no
longer applied), structure, lock, design, bench, coverage, gatesim, equiv, size, placement, grid, routing,
LVS, crossings, power, parasitics, corners, slack, clocks, electrical, sdc, constrained and exceptions passed.
The drop was 0.954% on VDD and 0.893% on VSS, now worst at clock buffers inside the tile
(``clkbuf_leaf_24_g_delay_gate[1].u_gate.gated_clk`` at 10.5, 46.8 um), so the straps themselves are too thin
for the tile's 11.4 mW, not only the edges. The run ended ``SIGNOFF FAIL fbc_tile``: 23 passed, rtl
failed only on its now stale pending row (since removed), and ir, drc and record stayed open. The deck again
found 149 ``V0.M1.AUX.3`` markers (on 36 of the die's 80 windows), and the mutants passed with the two
survivors argued in :doc:`mutants`.
