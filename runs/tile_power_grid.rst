Tile power grid and the V0.M1.AUX.3 markers
===========================================

The tile's first sign-off (:doc:`tile_first_signoff`) left two layout misses: the static drop was 0.954% on
VDD and 0.893% on VSS against the tile's 0.75% share, and the DRC deck found 149 markers of one class,
V0.M1.AUX.3, that a stock block does not show.

IR drop
-------

The tile is fed where the top's M8 straps cross its M5 straps (``power.sources`` in
``signoff/fbc_tile.toml``). The worst node sat at x = 10.4 um, y = 46.8 um, midway between two strap pairs
(4.57 and 14.94 um) and midway between two VDD landings (42.70 and 54.22 um), under a cluster of clock-tree
leaf buffers. Both the rails' run to a strap and the strap's run from a landing mattered.

We tried grids on the routed tile of that run by removing its straps, building a new grid with the same
commands, and running signoff's own ir script with the feed points moved onto the new straps. These are trial
figures on an unrouted grid, not sign-off results.

.. list-table::
   :header-rows: 1

   * - M5 pairs
     - strap width (um)
     - cuts a stack
     - VDD drop
     - VSS drop
   * - every 10.368 um (built)
     - 0.120
     - full
     - 0.954%
     - 0.893%
   * - every 5.184 um
     - 0.120
     - full
     - 0.97%
     - 0.38%
   * - every 5.184 um
     - 0.216
     - full
     - 0.63%
     - 0.26%
   * - every 5.184 um
     - 0.312
     - full
     - 0.48%
     - 0.24%
   * - every 5.184 um
     - 0.312
     - 2 columns
     - 0.51%
     - 0.29%
   * - every 5.184 um
     - 0.312
     - 1 column
     - 0.55%
     - 0.37%
   * - every 6.912 um
     - 0.312
     - full
     - 0.85%
     - 0.52%

With twice the pairs and 0.12 um straps, the worst VDD node moved to the bottom edge (y = 2.0 um). The first VDD
landing is at y = 8.136 um, so the bottom rows are fed from one side over 8 um of strap, and only a wider strap
helps there. The grid chosen has pairs every 5.184 um (108 M5 tracks) with 0.312 um straps.

The first tile built with it (full stacks of cuts from M2 to M5) stalled in detailed routing with 24 M3 spacing
and short markers through the router's seventh stubborn-tile pass. A stack as wide as the strap puts an M3
landing 0.312 um wide on every rail under every strap, which closes about 13% of the M3 tracks. The stacks now
carry one column of cuts (``add_pdn_connect -max_columns 1``), which the trial above puts at 0.55% on VDD.

V0.M1.AUX.3
-----------

Every marker sat on a VIA12 whose cut lay on a cell's horizontal M1 pin stub, right over the cell's V0. In
OR2x2, pin B has such a stub (``RECT 0.018 0.126 0.077 0.144``) with its V0 at x = 0.054 to 0.072. The kit's
VIA12 has an M1 pad 18 nm wide and 22 nm tall, so on that stub the M1 over the V0 grows to 22 nm across the
stub, which the rule forbids.

``flow/common/via12_fix.py`` runs after detailed routing (stage ``7_3_via12``). It makes one block via with the
same cut and M2 pad and the M1 pad turned to 22 by 18 nm, and swaps it in for every VIA12 whose cut lies on a
wider-than-tall pin rectangle of its own net, keeping the rest of each wire as it was. On the tile of the first
sign-off it turned 10,550 of 247,540 vias on 7,321 nets in 14 s.

.. list-table::
   :header-rows: 1

   * - DRC class (36 of 80 windows)
     - before
     - after
   * - V0.M1.AUX.3
     - 149
     - 0
   * - M1.S.2
     - 2,289
     - 2,283
   * - M1.S.6
     - 8
     - 2
   * - other classes, as in a stock block
     - 5,113
     - 5,113

``signoff run signoff/fbc_tile.toml --only drc,routing`` on that database passed routing (no opens, shorts or
router markers), and drc passed in a second draw of 36 windows (23 of them new). The script exits with an error
when its input cannot be read or holds no routed signal nets.
