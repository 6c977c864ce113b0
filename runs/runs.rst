Runs
====

One row for each run that reached a stage worth recording. Setup figures are at SS (0.63 V, 100 C) with 5%
OCV and 28 ps uncertainty, hold at FF. Before the clock tree, clocks are ideal. Figures that rest on the
fakeram's typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - t1, LANES 4
     - tile
     - placed
     - +15.0
     - 0
     - -0.9
     - 0
     - not run
     - 38,081
     - 5,288
     - :doc:`first_synthesis`
   * - t2, LANES 2, no margin
     - tile
     - placed
     - -0.6
     - -0.6
     - -1.0
     - 0
     - not run
     - 26,447
     - 3,755
     - :doc:`first_synthesis`
   * - t3, LANES 2, 20 ps repair margin
     - tile
     - placed
     - +13.9
     - 0
     - -1.0
     - 0
     - not run
     - 26,447
     - 3,755
     - :doc:`first_synthesis`
   * - p1
     - top
     - global placement
     - -279.8
     - -3,559
     - not run
     - not run
     - not run
     - 34,012
     - 5,172
     - :doc:`top_first_placement`
   * - p2
     - top
     - placed
     - -238.6
     - -25,580
     - -8.7
     - not run
     - not run
     - 35,689
     - 5,417
     - :doc:`top_first_placement`
   * - p3
     - top
     - placed
     - -109.8
     - -1,101
     - -9.5
     - 1,091
     - not run
     - 35,355
     - not recorded
     - :doc:`top_first_placement`
   * - t4, routed
     - tile
     - 7_final (extracted)
     - +27.4
     - 0
     - +9.5
     - 0
     - 0 router, 149 deck
     - 30,052
     - 4,096
     - :doc:`tile_first_signoff`
   * - p4, two-lane tile views
     - top
     - placed
     - +28.9
     - 0
     - -6.1
     - 1,116 (estimate)
     - not run
     - 35,463
     - 5,483
     - :doc:`top_first_placement`
   * - t5, arrays renumbered
     - tile
     - 7_final (extracted)
     - +28.0
     - 0
     - +9.8
     - 0
     - 0 router
     - 30,206
     - 4,110
     - :doc:`tile_first_signoff`
   * - p5, channel trunk
     - top
     - 6_cts
     - +6.0
     - 0
     - +14.6
     - not run
     - not run
     - 46,489
     - 6,490
     - :doc:`top_clock_tree`
   * - p6
     - top
     - 7_1_groute, repaired
     - +10.3
     - not recorded
     - repair running
     - 0
     - not run
     - not recorded
     - not recorded
     - :doc:`top_clock_tree`
   * - t6, straps every 5.184 um, full stacks
     - tile
     - 7_2_route, stopped
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 4 router markers after 16 passes
     - not recorded
     - not recorded
     - :doc:`tile_power_grid`
   * - c1, channel leaves and APB roots (trial on p5's placement)
     - top
     - 6_cts
     - +6.5
     - 0
     - -22.0
     - not run
     - not run
     - 43,954
     - not recorded
     - :doc:`top_clock_tree`
   * - t7, one-column stacks, VIA12 turned
     - tile
     - 7_final (extracted)
     - +29.5
     - 0
     - +10.1
     - 0
     - 0 router
     - 30,176
     - 4,113
     - :doc:`tile_power_grid`
   * - p7, signed-off tile
     - top
     - 7_1_groute, stopped in hold repair
     - -17.0
     - not recorded
     - -176.1
     - not recorded
     - not run
     - not recorded
     - not recorded
     - :doc:`top_clock_tree`
   * - p8, gate leaves
     - top
     - 7_1_groute, stopped in hold repair
     - -158.1
     - -24,815
     - -106.5
     - 0
     - not run
     - not recorded
     - not recorded
     - :doc:`top_clock_tree`
   * - p9, repeaters, chains from the core domain
     - top
     - 7_1_groute, stopped in hold repair
     - +10.1 (repair's own count)
     - not recorded
     - -153.1
     - not recorded
     - not run
     - 45,146 at 6_cts
     - not recorded
     - :doc:`top_clock_tree`
   * - p10, front gates on trunk leaves, SRAM leaves
     - top
     - 7_final (routed, GDS)
     - -69.2
     - -69.2
     - -9.2
     - 0
     - 4 router; sign-off DRC pass
     - 45,348
     - 6,580
     - :doc:`top_clock_tree`
   * - t8, 374 rows, previous scan order
     - tile
     - 6_cts (comparison)
     - +11.9
     - 0
     - +5.0
     - not run
     - not run
     - 29,866
     - 4,087
     - :doc:`tile_outline`
   * - t9, chains by clock domain
     - tile
     - 7_final (extracted)
     - +32.7
     - 0
     - +10.5
     - 0
     - 0 router; sign-off DRC pass
     - 28,486
     - 3,987
     - :doc:`tile_outline`
   * - t10, shared domain cut next to the ports
     - tile
     - 7_final (extracted), signed off
     - +26.2
     - 0
     - +10.4
     - 0
     - 0 router; sign-off DRC pass
     - 28,503
     - 3,988
     - :doc:`tile_outline`
   * - t11, t10's flow rebuilt from an empty build folder at c22cf75
     - tile
     - 7_final (extracted), signed off (``signoff run signoff/fbc_tile.toml -j 4 --record``)
     - +26.2
     - 0
     - +10.4
     - 0
     - 0 router; sign-off DRC pass
     - 28,503
     - 3,989
     - every figure in ``runs/signoff.csv`` equal to t10's
   * - t12, the same flow from an empty build folder on a new machine (flow as at 4887c06)
     - tile
     - 7_final (extracted), signed off (``signoff run signoff/fbc_tile.toml -j 4 --record``, 27 passed)
     - +26.2
     - 0
     - +10.4
     - 0
     - 0 router; sign-off DRC pass
     - 28,503
     - 3,989
     - every figure in ``runs/signoff.csv`` equal to t11's; the tile flow took 41 min
   * - t13, the release build of ``v1.0`` (``make signoff`` from a clean checkout of 56b6db0 into an empty build folder, then at acdd396 on the same folder)
     - tile
     - 7_final (extracted), signed off (``signoff run signoff/fbc_tile.toml -j 4``, 28 passed; ``--release``, 28 passed)
     - +26.2
     - 0
     - +10.4
     - 0
     - 0 router; sign-off DRC pass
     - 28,503
     - 3,989
     - ``7_final.rpt`` and the SS view equal to t12's; the record check passes; the tile's stages took 30 min
   * - t14, the build of release 1.0.1 (``make signoff`` from a clean checkout into an empty build folder, tile stages at 629bae9)
     - tile
     - 7_final (extracted), signed off (``signoff run signoff/fbc_tile.toml -j 4``, 28 passed; ``--release``, 28 passed); timing views of both modes at SS, TT and FF, late and early
     - +26.2
     - 0
     - +10.4
     - 0
     - 0 router; sign-off DRC pass
     - 28,503
     - 3,989
     - ``7_final.rpt`` equal to t13's; the views against flat timing in :doc:`timing_views`
   * - p11, 376-row outline, tile tree, first grid
     - top
     - 6_cts; 7_1_groute stopped in hold repair
     - +11.3 at 6_cts; +10.5 after setup repair at global route
     - 0
     - +9.6 at 6_cts; -54.9 at global route, repair stalled
     - 0 with M6 and M7 not derated; 1,912 in the placement estimate
     - not run
     - 42,919 at 6_cts
     - not recorded
     - :doc:`top_closure`
   * - p12, as p11 with the new grid and the routed 374-row tile
     - top
     - 6_cts; 7_1_groute stopped with overflow (rerun from synthesis after the tile's views changed)
     - +5.1 at 6_cts
     - 0
     - +12.0 at 6_cts
     - 12 on M6 after 50 rounds (GRT-0116); 398 in the placement estimate (five rounds)
     - not run
     - not recorded
     - not recorded
     - :doc:`top_closure`
   * - p13, p12's clock stage; tiles as plain cells for the router's capacities, balance and hold repair at global route, shift hold stage
     - top
     - 7_final (extracted), signed off in three runs; ECO stage not run
     - +29.5 (+13.0 at global route)
     - 0
     - -7.8 at FF on 7 endpoints; shift mode -71.9 at SS (+12.7 and +30.0 at global route)
     - 0 from the first round (M6 20.9% used)
     - 4 router markers (SRAM abutments); sign-off DRC passes on 183 of 913 windows
     - 45,223
     - 6,478 (standard cells)
     - :doc:`top_closure`
   * - p14, the flow at 626aebf from its floorplan: 0.48 um between stacked SRAMs, tiles as plain cells for the router's capacities in the placement estimate too
     - top
     - 7_1_shift (not routed)
     - +0.6 at global route
     - 0
     - +10.1 at global route (643 hold buffers); shift mode +31.5 at SS, +15.0 at FF (1,032 buffers)
     - 0 in the placement estimate and at global route
     - not run
     - 44,264 at global route
     - 6,409 (standard cells)
     - :doc:`top_closure`
   * - p15, p14's scan stage with the flow at c5f6ffa: gate trees a leaf a channel, late gates moved up, shift mode timed through the gates
     - top
     - 7_2_route; the ECO stage's detailed route was cut off and the database lost with the machine
     - +1.3 after detailed route (+11.2 at global route)
     - 0
     - -4.5 at FF after detailed route (+14.0 at global route, 777 hold buffers); shift mode -16.5 at SS and -8.8 at FF after detailed route (+16.0 and +15.0 at global route, 1,112 buffers)
     - 0 at global route
     - 0 router markers
     - not recorded
     - not recorded
     - :doc:`top_closure`
   * - p16, both levels from an empty build folder at c22cf75
     - top
     - 7_2_route; the ECO stage's detailed route was cut off and both build folders lost with the machine
     - +31.1 after detailed route (+12.0 at global route)
     - 0
     - -0.8 at FF after detailed route (+14.2 at global route, 854 hold buffers); shift mode -11.2 at SS and -4.6 at FF after detailed route (+16.7 and +14.9 at global route, 1,126 buffers)
     - 0 at global route
     - 0 router markers
     - not recorded
     - not recorded
     - :doc:`top_closure`
   * - p17, p16's flow from an empty build folder on a new machine (flow as at 4887c06), with the ECO stage
     - top
     - 7_final (extracted), signed off (``signoff run signoff/fbc_top.toml -j 10 --record``, 29 passed)
     - +23.1 at sign-off (+31.1 in the flow)
     - 0
     - +13.3 at FF; shift mode +15.1 at SS and +13.3 at FF (ECO stage: 454 shift-mode and 15 hold buffers)
     - 0 at global route
     - 0 router markers; sign-off DRC pass on 183 of 913 windows
     - 46,611
     - 6,581 (standard cells)
     - :doc:`top_closure`
   * - p18, the release build of ``v1.0`` (``make signoff`` from a clean checkout of 56b6db0 into an empty build folder, then at acdd396 on the same folder): p17's flow with the kit's slew limit on the tiles' pins in the ECO stage
     - top
     - 7_final (extracted), signed off (``signoff run signoff/fbc_top.toml -j 8``, 30 passed; ``--release``, 30 passed)
     - +23.1 at sign-off (+31.1 in the flow)
     - 0
     - +13.3 at FF; shift mode +15.2 at SS and +13.3 at FF (ECO stage: 454 shift-mode, 15 hold and 9 slew buffers)
     - 0 at global route
     - 0 router markers; sign-off DRC pass on 183 of 913 windows
     - 46,619
     - 6,587 (standard cells)
     - :doc:`top_closure`
   * - p19, the build of release 1.0.1 (``make signoff`` from a clean checkout into an empty build folder, from 9170354; checks from 9d93962): the top's stages with the tile's measured views
     - top
     - 7_final (extracted); sign-off fails (``signoff run signoff/fbc_top.toml -j 8``: 28 passed; routing, record)
     - +17.7 at sign-off (+18.8 in the flow); flat +12.8
     - 0
     - +11.8 at FF; shift mode +19.4 at SS and +11.8 at FF (ECO stage: 487 shift-mode buffers)
     - 0 at global route
     - 0 router markers; sign-off routing: 1 M1 corner-spacing marker left by the VIA12 step; sign-off DRC pass on its windows
     - 47,429
     - 6,640 (standard cells)
     - :doc:`timing_views`
   * - p20, release 1.0.1: p19's build folder at 0fc295d, the VIA12 step and the top's names, final and GDS steps run again
     - top
     - 7_final (extracted); ``SIGNOFF PASS fbc_top`` (29 passed with ``--record``; 30 with ``--release``)
     - +17.7 at sign-off (+18.8 in the flow); flat +12.8
     - 0
     - +11.8 at FF; shift mode +19.4 at SS and +11.8 at FF
     - 0 at global route
     - 0 router markers; sign-off routing 0 violations (1 VIA12 given a cut-sized pad); sign-off DRC pass on 183 of 913 windows
     - 47,429
     - 6,640 (standard cells)
     - :doc:`timing_views`
   * - p21, release 1.0.1 from an empty build folder (``make signoff`` at ``e34245a``, records after ``a348c8b``)
     - both
     - every sign-off step passed; ``SIGNOFF PASS fbc_tile`` (28 passed), ``SIGNOFF PASS fbc_top`` (30 passed)
     - +17.7 at sign-off (+18.8 in the flow); flat +12.8
     - 0
     - +11.8 at FF; shift mode +19.4 at SS and +11.8 at FF
     - 0 at global route
     - 0 router markers; sign-off routing 0 violations
     - 47,429
     - 6,640 (standard cells)
     - README, "Releases": the top's final database, netlist and DEF equal p20's byte for byte
   * - e1, release 1.1's ECO, first run, on p20's final top
     - top
     - 2_edit (routed), 7_final; ``signoff run signoff/fbc_top_eco.toml``: electrical, slack (shift hold), frozen, clocks and lvs fail
     - +12.7 in the flow
     - 0
     - +11.0 in the flow at FF; shift mode -88.7 at SS at sign-off on one new hop
     - 0 at global route
     - 0 router markers
     - 47,523
     - 6,647 (standard cells)
     - :doc:`eco_release_1_1`
   * - e2, release 1.1's ECO, second run (repair on the ECO's nets only, shift hops padded, fill, nearest clock leaf)
     - top
     - 7_final; ``signoff run signoff/fbc_top_eco.toml``: only ``clocks`` fails (3 pins 1.1 ps over the 60 ps clock edge at TT)
     - +18.8 in the flow
     - 0
     - +11.9 in the flow at FF
     - 0 at global route
     - 0 router markers
     - 47,536
     - 6,649 (standard cells)
     - :doc:`eco_release_1_1`
   * - t15, the tile of release 1.2 (``make tile-ready`` into an empty build folder; the tile's inputs are release 1.0.1's)
     - tile
     - 7_final (extracted); ``SIGNOFF PASS fbc_tile`` (28 passed, ``-j 4``) with release 1.2's bench
     - +26.2
     - 0
     - +10.4
     - 0
     - 0 router; sign-off DRC pass
     - 28,503
     - 3,989
     - ``7_final.rpt`` figures equal to t14's; :doc:`release_1_2`
   * - p22, the top of release 1.2 (``make top-final`` into the same folder as t15; the ECO stage's whole route and last session by hand, as the stage now runs them)
     - top
     - 7_final; ``make signoff``: top ``crossings``, ``routing`` and ``record`` failed (an entry, the pending row, the record), own checks pass except the reset entry of ``check-flat-timing`` at SS (-310.5 ps); ``signoff run --record`` after the entry: `SIGNOFF PASS fbc_top: 29 passed`
     - +7.4 in sign-off (+12.0 in the flow)
     - 0
     - +13.2 in sign-off at FF
     - 0 at global route
     - 0 router markers (266 after the ECO stage's incremental route); sign-off DRC pass
     - 46,668
     - 6,587 (standard cells)
     - :doc:`release_1_2`
   * - p23, the top of release 1.2.1 (``make top-final`` into p22's folder from the floorplan, tile t15)
     - top
     - 7_final; ``SIGNOFF PASS fbc_top: 30 passed``, also with ``--release``; every own check and all eight view checks pass
     - +13.2 in sign-off (+14.1 in the flow)
     - 0
     - +12.6 in sign-off at FF
     - 0 at global route
     - 0 router markers; sign-off DRC pass
     - 46,677
     - 6,587 (standard cells)
     - :doc:`release_1_2_1`
