Top closure, first pass on the new outline (runs p11 and p12)
==============================================================

The first full pass (run p10) left the top with 318 ps of skew across the hierarchy, an 85 ps setup miss
on the far compare paths, 944 ps of shift-mode hold and 6.90% of IR drop. This pass changes the outline,
the core clock, the grid and the scan order, and takes the top as far as global routing. Runs p11 and p12
differ in the grid and the tile views:

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - tile views
     - reached
   * - p11
     - the first pass's, save the floorplan's changes
     - outline and pins of the 374-row tile, timing of the first pass's tile
     - clock stage; global route to the end of routing, stopped in hold repair
   * - p12
     - M6 and M7 straps over the center, denser M8 and M9 (:doc:`top_power_grid`)
     - the routed 374-row tile (run t10)
     - clock stage; global route stopped after all 50 rounds of rip-up, 12 overflows left on M6
       (GRT-0116), about 50 minutes

Outline
-------

The tile takes 374 rows (63.936 x 101.25 um, 6,473.5 um2 at 58.0%) and the top's core 376 rows, so the
tile row fills the core. With 12 um channels the die is 829.44 x 103.68 um (85,996 um2). The first
floorplan snapped the tiles to the site grid and left one channel 12.04 um wide, so the channel is now a
whole number of sites (11.988 um) and the center is 219.888 um wide. The derivation is in
``doc/implementation.rst``.

Placement
---------

Global placement at the first pass's density of 0.60 stopped on the new outline::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to
    minimum,and the HPWL has significantly worsened.

The same database placed at three densities, one run each:

.. list-table::
   :header-rows: 1

   * - density
     - result
   * - 0.60
     - GPL-0307 after the first timing-driven round
   * - 0.65
     - GPL-0307 after the first timing-driven round
   * - 0.70
     - converged, setup +42.6 ps at SS (ideal clocks)

The flow now places at 0.70. On p12 the placed center reads setup +43.6 ps before the clock tree.

Buses over the tiles
--------------------

Over a tile only M6 runs east and west, since the tiles own M1 to M5 and M7 is vertical. Every bus between
the center and the outer tiles crosses the inner ones there. The placement stage's congestion estimate
(five rounds, every layer derated by 0.25) put 1,912 overflows on M6 in p11, almost all over tiles W0 and
E0 between y = 30 and 50 um, where the results of tiles 1 and the pair buses of the compare nodes meet
the broadcast rows. Global routing of p11's clock-stage database:

.. list-table::
   :header-rows: 1

   * - M6 and M7 derated by
     - result
   * - 0.1 (the first pass's setting)
     - still in its 28th round of rip-up after 25 minutes, stopped
   * - 0.0
     - no overflow after 14 rounds, 7 min 45 s; M6 28.4% used

M6 over the tiles carries no pins, so its tracks need no allowance for pin access, and the flow no longer
derates M6 and M7. The placement stage's estimate derates the layers as global route does.

That did not settle it. The same placement with a second clock stage took global route past 26 rounds, and
p12 with the new grid ended all 50 rounds with 12 overflows on M6 (M6 29.0% used)::

    M6             1519466        440475           28.99%             1 /  0 / 12
    [ERROR GRT-0116] Global routing finished with congestion.

Its placement estimate (five rounds) shows 398 overflows, over W0 and E0 at y = 30 to 60 um:

.. code-block:: none

    overflows by x (um):  200: 33  240: 65  280: 17  520: 115  560: 149  600: 3  680: 7
    nets most often named: repeater nets 813, u_node_e0_e1.high_code 474, u_node_w1_w0.low_code 311,
                           u_node_e0_e1.high_error 133, test_mode 95, east_tag 44

The placer put the compare nodes of tiles 0 and 1 at the center's edge, so tile 1's results cross tile 0.
Counted that way, tile 0 carries about 450 crossing wires, well under M6's 1,583 tracks over its height, but
they crowd the band where the tiles' result pins and the nodes' fences meet. Two causes are suspected and
neither is shown yet: the two-row stacks from the doubled M8 straps close M6 tracks over the tiles, and the
buses keep to their pins' band instead of spreading over the tile's height.

Global route capacity over the tiles (run p13)
----------------------------------------------

Neither suspect was the cause. On p12's clock-stage database the M6 shapes of the grid's stacks cover
5.7 um of W0's 101.25 um height (34 bands of 0.168 um), against 3.0 um on p11's grid. The router's own
gcell grid (``dbGCellGrid`` after a short global route, 0.57 um gcells) shows something else: over every
tile, in every gcell, 5 of M6's 9 tracks are taken before any net is routed, also over W3 where almost no
bus runs. In the channels and the center all 9 are free. All 575 overflows of a three-round trial had a
capacity of 4 or less.

The router halves the capacity of a "transition layer" over every macro obstruction on the layer below.
A layer counts as one when its default via is wider than 0.8 of its track pitch, which M6 is (the V5
via's M6 shape is 0.054 um on a 0.064 um pitch), and the tile's abstract obstructs all of M5. The rule is
meant to leave room for wide vias, but no via lands on M5 over a tile. Two trials on the same database,
global route only:

.. list-table::
   :header-rows: 1

   * - trial
     - M6 track-gcells
     - overflow
   * - as is (the tile a block)
     - 1,519,466
     - 2,515 with no rip-up round, 585 after three
   * - the tile's M5 obstruction left out
     - 2,300,666
     - 0 with no rip-up round
   * - the tile typed as a plain cell while the router builds its grid
     - 2,300,666
     - 0 with no rip-up round

The third is what the flow now does (``flow/top/route_capacity.tcl``, in the global route stage and the
placement stage's estimate). A plain cell's obstructions are applied as they are, so M1 to M5 stay
blocked over the tiles, and the tile is a block again before any other step. The grid's capacities last
for the session, so the incremental routes after repair keep them. The detailed router reads the real
shapes and has no such rule.

Run p13 is p12's clock-stage database through the new global route stage. Global route ended with no
overflow in its first pass (M6 20.9% used, M7 0.5%).

Core clock
----------

The chained trunk gives way to a tree in which every tile pin is reached through the same four buffers:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - place
     - drives
   * - root
     - BUFx12f
     - middle of the center, at the height of the tiles' clock pins
     - one branch buffer each side, 191.8 um away
   * - branch
     - BUFx12f
     - second channel out (W1, E1)
     - two pair buffers, 75.9 um either side
   * - pair
     - BUFx12f
     - channels 0 and 2 of its side
     - the leaves of its own and the next channel (0 and 75.9 um)
   * - leaf
     - BUFx6f
     - the channel beside the tile's pin
     - one tile clock pin

.. image:: ../doc/images/fbc_top_clock.png

The tile tree (red) and the leaves it feeds in the channels and at the center's edges (blue) over the
tiles and the SRAMs, at p12's clock stage (``make top-clock-picture``, drawn from driver to load, not as
routed).

The tree's nets use 0.16 um wire on M6 and M7 with 0.072 um spacing (0.064 um is not in the kit's width
table). The channels' flops and clock gates hang on the pair nets, and a shared chain in front of the root
delays all tiles alike. The tiles' pins lead the top's registers by the middle of the tile's flop
arrivals. On the routed 374-row tile those span 182.7 to 216.9 ps at SS (middle 199.8 ps) and 98.0 to
119.2 ps at FF (``flow/tile/clock_range.tcl``). The first pass's tile spanned 166.6 to 219.3 ps, with a
mean of 195.1 ps and a middle of 193.0 ps. So the 195 ps that the first pass balanced on was the mean,
not the latest flop.

At the clock stage (placement parasitics), SS:

.. list-table::
   :header-rows: 1

   * - run
     - tile pins (ps)
     - top registers (ps)
     - tiles' flops (ps)
     - whole range (ps)
   * - p11
     - 357.9 to 373.4
     - 519.1 to 616.7
     - 524.5 to 592.7
     - 97.6
   * - p12
     - 357.9 to 372.1
     - 543.4 to 621.5
     - 540.6 to 589.0
     - 80.9

At FF, p12's top registers span 299.2 to 367.1 ps and the tiles' flops 314.2 to 348.3 ps (67.9 ps in
all). East and west branches agree within 2 ps at both corners, which the tree gives by construction.
The balance loop still works on the register mean. Its middle would chase the spread of single groups,
and in a trial on the first pass's placement it drifted from 387 to 776 ps in six rounds.

Measured on p11's global route parasitics (``estimate_parasitics -global_routing``, no repair):

.. code-block:: none

    clock ss top registers 512.4 to 624.8 ps, middle 568.6 ps
    clock ss u_tile_w3/clk 310.5 ps, 258.1 ps ahead of the middle
    clock ss u_tile_e0/clk 334.1 ps, 234.5 ps ahead of the middle
    clock ff top registers 278.6 to 382.7 ps, middle 330.6 ps

The tile pins come 40 to 55 ps earlier than at the clock stage. The placement estimate prices clock wire
at M5's 19 ohm/um, and the tree runs on M6. The top's registers spread over 112 ps at SS, against 98 ps
at the clock stage. The balance therefore has to be redone on global route parasitics: the shared chain
in front of the tile tree's root, and the pads of the groups. That step is not yet written.

Hold repair at global route
---------------------------

Once global route had ended on p11, setup repair left +10.5 ps at SS. Hold repair found 709 endpoints, the
worst -54.9 ps into ``u_compare_tree.pair_code[493]_reg`` from a tile, and made no progress in 20
minutes. It was stopped. The first pass met this stall too (runs p7 to p9), and there the trees were
unbalanced in the same way.

Run p13 balances first (below) and then repairs. After the balance, hold repair found 382 endpoints, the
worst -29.1 ps, and again made no step in five minutes. A stack sample of the running process showed
why: each delay buffer called the parasitics update, which reran the incremental global router over the
whole grid (``RepairHold::makeHoldDelay`` → ``EstimateParasitics::updateParasitics`` →
``GlobalRouter::updateDirtyRoutes`` → ``FastRouteCore::check2DEdgesUsage``). Hold repair now opens an
incremental route, estimates its buffers from their Steiner trees (``est::set_parasitics_src
placement``), and leaves the router to route them all at the end. It then inserted 514 buffers in about
two minutes and reached +15.0 ps on that estimate; on global route parasitics after the last incremental
route the stage reports +12.7 ps at FF.

Global route stage of run p13
-----------------------------

``flow/top/global_route.tcl`` on p12's clock-stage database, 8 threads, about 17 minutes:

- ``test_mode`` repeaters first, while placement parasitics are the estimate (``flow/top/test_mode.tcl``;
  three constant nets repaired).
- Global route, no overflow.
- Clock balance on global route parasitics, four rounds, 25 delay buffers. Every target is within
  -9.4 to +11.6 ps of its due time at SS. The tile pins arrive at 386.3 to 398.6 ps against a due time of
  392.0 ps, and the register mean is 591.8 ps. Before the balance they were up to 70.0 ps early
  (``u_tile_e3/clk``).
- Repair 20% inside the slew and capacitance limits (31 buffers, 132 cells resized), setup repair
  (+13.7 ps), hold repair as above.

The stage's report: setup +13.0 ps at SS, hold +12.7 ps at FF, 44,072 cells, overflow 0, clock insertion
591.9 ps at SS and 335.4 ps at FF.

Shift mode
----------

The test clock mux and its gate now stand beside the tile tree's root, with the gate's clock input taken
off ``clk`` before the register tree is built. In p10 the tree builder had padded that input to the
registers' arrival (420 ps of delay buffers), and the APB tree then came on top. The gate is fed from the
port by a buffer, with a chain sized to the core's mean. On p12 the chain is seven buffers, and the
register block's shift-mode arrival is put at 556.3 ps against the core's mean of 563.6 ps. That figure
is assembled at the clock stage from its parts and is not a shift-mode timing run.

A shift-mode timing run on p13's global route database (shift SDC, global route parasitics) put hold at
-45.5 ps at SS and -32.0 ps at FF, against -943.7 ps and -641.5 ps on p10's routed database. The worst
path runs from ``u_regs.u_status_push.held_frame_errors[16]_reg``, clocked at 561.3 ps, into a register
of the block clocked at 669.9 ps on the late derate. The mux takes ``clk`` at the port, so the two
branches share nothing past the port, and the 5% derate applies to all of both (no reconvergence
credit). A stage after global route (``7_1_shift``, ``flow/top/shift_hold.tcl``) now loads the shift SDC
and repairs hold on the global routes before detailed routing: on p13 it found 302 endpoints and inserted
1,151 delay buffers, and hold in shift mode went to +30.0 ps at SS and +12.2 ps at FF on global route
parasitics. Taking the mux's feed from the core tree past its root would share more of the branch and
need fewer buffers; that is a clock-stage change and is not yet tried.

Detailed route and sign-off of run p13
--------------------------------------

After the shift hold stage, p13 was routed by ``flow/top/detail_route.tcl`` (12 threads, 2 h 20 min,
27.5 GB at its peak). The router cleared 9,317 markers of its first pass to 4 by its fourth and spent its
remaining passes on those 4, the M4 spacing markers of p10 where each pair of stacked SRAMs abuts (below).
The post-route ECO stage (``7_2_eco``) was wired after p13's route began and was not run on it: its final
database was made from the routed one as it stands (the routed database copied to ``7_2_eco.odb``, then
``make -o build/fbc_top/7_2_eco.odb top-final``). That is a step outside the committed flow and is named
here for that reason.

The stage reports on extracted parasitics: setup +29.5 ps at SS, hold -7.8 ps at FF (7 endpoints),
45,223 cells, clock insertion 533.4 ps at SS and 307.8 ps at FF (591.9 ps and 335.4 ps on global route
parasitics).

``signoff run signoff/fbc_top.toml -j 8 --only`` with every check but ``drc`` and the RTL-level ones
(``--out build/signoff/fbc_top``); ``bench``, ``coverage``, ``mutants`` and ``design`` ran on the same
synthesized netlist in a run of their own (``--out build/signoff/fbc_top_rtl``, all four pass), and
``drc`` in a third (``--out build/signoff/fbc_top_drc``):

.. list-table::
   :header-rows: 1

   * - check
     - p10 (first outline)
     - p13
   * - slack, setup
     - -85.1 ps at SS
     - +29.5 ps at SS (``u_compare_tree.side_error[0]_reg`` to ``code[42]_reg``)
   * - slack, functional hold
     - -48.0 ps at FF
     - -7.8 ps at FF on 7 endpoints, +2.6 ps at TT, +10.7 ps at SS
   * - slack, shift-mode hold
     - -943.7 ps at SS
     - -71.9 ps at SS, -53.2 ps at TT, -47.8 ps at FF, on 5 to 12 endpoints
   * - electrical
     - 258 slew misses
     - pass (worst slew 308.1 ps at SS against 320 ps)
   * - clocks, port registers
     - 77.2 ps from the mean
     - pass, 28.6 ps at SS against 47.2 ps
   * - clocks, clock slew at TT
     - 99.5 ps on one APB register
     - 167.5 ps on 37 of 7,480 pins (registers behind a compare node's gate)
   * - ir
     - 6.90% VDD, 4.39% VSS
     - pass, 1.71% VDD and 1.69% VSS against 2.25% (34 and 32 source points)
   * - routing
     - 4 M4 and 1 M1 markers
     - 4 M4 markers, the SRAM abutments
   * - equiv, rtl, crossings, gatesim, lvs, grid, macros, power, sdc
     - equiv and rtl failed
     - pass
   * - drc (its own run, ``-j 10``, 40 minutes)
     - pass on 192 of 957 windows
     - pass on 183 of 913 windows, with the 0.16 um clock wires on M6 and M7
   * - goals, die area
     - not met on the first outline
     - pass, 85,996 um2 against 86,000

.. image:: ../doc/images/fbc_top_ir_vdd.png

Static drop on VDD of p13 from the sign-off run's voltages (``make ir-map``, 1 um bins, the worst drop in each,
blue none to red 11.94 mV, the scale along the top). The top's own cells are drawn; the tiles' rows and the
SRAMs are blank. The worst points sit at the SRAMs' clock leaves between the macro columns.

The project's own checks on p13 and the signed-off tile (t10):

- ``make check-skew``: 79.3 ps at SS (486.7 to 566.0 ps) and 67.1 ps at FF (280.1 to 347.2 ps) over
  33,993 register and SRAM clock pins of the top and all eight tiles, against 100 ps. Both pass (318.0 ps
  and 288.5 ps on p10).
- ``make check-flat-timing``: functional SS passes (setup +26.2 ps, hold +10.7 ps). Functional FF fails
  on the same hold path as the top alone (-7.8 ps), and shift mode on the same scan hops (hold -71.9 ps at
  SS, -47.8 ps at FF). Into every tile the broadcast and stall paths are met at both corners (broadcast
  setup at least 361.1 ps at SS and hold at least 30.4 ps at FF; stall setup at least 348.7 ps and hold at
  least 64.6 ps), and the scan hops into and out of the tiles hold by at least 12.9 ps.
- ``make check-scan``: all 16 chains shift, 2,151 to 2,152 flops each (34,424 in all).
- ``make check-reset-x``: passes on the RTL and on both final netlists.
- ``make check-targets``: SLVT 0.4% of the top's cells; IR of tile and top 0.39% + 1.71% = 2.10% against
  3%.
- ``make check-floorplan-final``: passes on both levels; the center places at 34.1% and routes at 38.8%,
  the growth being 5,685 hold buffers (414 um2) and 1,597 clock tree cells (274 um2).

What each remaining miss comes from:

- Functional hold at FF: on the worst path the channel's ``pair_code`` register is clocked at 263.2 ps and
  the center's ``side_code`` register at 332.5 ps, 69 ps apart at FF once routed, where the global route
  stage had balanced their groups at SS. Which part of the two branches scales differently between the
  corners is not yet read.
- Shift-mode hold: scan hops from core registers into ``u_regs.u_config_pull``. The shift hold stage met
  them on global route parasitics (+30.0 ps at SS). Routed, the core's insertion fell by 58 ps at SS
  (591.9 to 533.4 ps); how far the register block's fell, behind the test clock mux, is not yet read, so
  the cause of the 100 ps lost on these hops is not shown.
- Clock slew at TT: the worst pin, ``u_compare_tree.pair_error[94]_reg`` in the channel W2|W1, is fed by
  the tree that the tree builder made behind the W3|W2 node's data gate. Its buffers were legalized 70 um
  away in the channel W1|W0 at the core's bottom edge (x = 219.0 um, y = 1.1 to 1.9 um), and its leaf drives
  13 registers back across tile W1 (x = 146.9 to 148.8 um). The gate itself sits on a leaf of the register
  tree, not on a gate leaf of the tile tree.
- Routing: the stacked SRAMs abut, and the lower macro's M4 obstruction is wide metal, which needs
  0.072 um to any M4 shape; the upper macro's ``read_data[0]`` pin lies 0.048 um above its bottom edge. The
  floorplan now leaves 0.48 um (ten M4 tracks) between them, for the next run.

The hold misses are what the post-route ECO stage repairs on extracted parasitics. The clock slew needs
the gate's tree kept in its own channel, a clock-stage change. A detailed route of the whole top costs about
as much as the route stage's, so the ECO was not run in the session that routed p13.

Run p14, the committed flow from the floorplan to the shift hold stage
----------------------------------------------------------------------

p14 takes p13's synthesized netlist through the flow as committed after p13 (``626aebf``): the 0.48 um gap
between stacked SRAMs, and the tiles as plain cells in the placement stage's route estimate as well. It ran in
the same session as p13's sign-off, so its stages shared the cores. It was not routed.

.. list-table::
   :header-rows: 1

   * - stage
     - p12 / p13
     - p14
   * - placement estimate overflow (five rounds)
     - 398 (p12)
     - 0
   * - clock stage, setup / hold
     - +5.1 / +12.0 ps (p12)
     - +10.9 / -10.0 ps
   * - global route overflow
     - 0 (p13)
     - 0
   * - global route stage, setup / hold
     - +13.0 / +12.7 ps (p13)
     - +0.6 / +10.1 ps
   * - balance at global route, targets from due
     - -9.4 to +11.6 ps (p13)
     - -9.5 to +31.2 ps
   * - shift hold stage, SS / FF after repair
     - +30.0 / +12.2 ps (p13)
     - +31.5 / +15.0 ps

The balance loop pads early targets and ends once none is more than 10 ps early, so a late group is left
as it is: on p14 the write master's code FIFO entries stay up to 31.2 ps after their due time
(``u_axi_writer.u_code_fifo.g_entry[6]``). The SRAMs stand at y = 9.6 and 52.08 um, 0.48 um
apart, with their pins on the M4 track grid; whether the abutment markers are gone is shown only by routing.

Run p15: gate trees kept in their channels, late gates moved up, shift mode timed through the gates
-----------------------------------------------------------------------------------------------------

p15 takes p14's placed and scan-stitched database (the same stages rebuilt from the same inputs gave the same
placement, by the hashes in the stamps) through the clock stage and on, with three changes (``c5f6ffa``):

- **Trees behind clock gates.** The tree builder served the W3|W2 node's data gate with a tree whose
  buffers stood at the core's bottom edge, 40 to 70 um below and beside the registers, and mixed registers of
  the channels either side of tile W1 in one leaf (p14: leaves of 115 to 121 um). That tree gave p13's
  clock slew miss. The clock stage now gives each leaf of a tree behind a gate one channel (the registers of
  any other channel get a leaf of their own at their centroid, driven from the same net), and moves each
  buffer of such a tree beside its loads, leaves first. On p15 one leaf was split and 236 buffers moved;
  the W3|W2 tree's leaves now stand among their registers, and its one net across tile W1 drives a single
  leaf buffer (74 um).
- **Late center gates.** The balance pads early targets only, which left p14's code FIFO gates up to
  31.2 ps late at global route. A center gate more than 10 ps late now moves one level up the register
  tree. On p15's clock stage four code FIFO gates moved up in round 2; the stage ended with every target
  within -10.2 to +17.2 ps of its due time, and the global route stage within -9.2 to +15.4 ps, the latest
  being three SRAM leaves.
- **Shift mode through the clock gates.** With ``scan_en`` held at 1, a clock gate's test enable is
  constant and the timer passes no clock edge through it, so every register behind a gate launched nothing
  in the flow's shift-mode timing. Sign-off times those registers. On p13's final database the flow's
  shift-mode check read -6.8 ps at SS, and with ``scan_en`` left free it read -71.90 ps on the same path as
  sign-off (``u_axi_writer.u_code_fifo.entry[766]_reg`` behind its gate into
  ``u_regs.u_config_pull.held_enc_base[16]_reg/SI``). The shift hold stage and the ECO stage's shift check
  (``flow/top/shift_check.tcl``, a session a corner) now leave ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - stage
     - p14
     - p15
   * - clock stage, setup / hold
     - +10.9 / -10.0 ps
     - +4.4 / -24.6 ps
   * - global route stage, setup / hold (overflow 0 in both)
     - +0.6 / +10.1 ps (643 hold buffers)
     - +11.2 / +14.0 ps (777 hold buffers)
   * - balance at global route, targets from due
     - -9.5 to +31.2 ps
     - -9.2 to +15.4 ps
   * - shift hold stage, before / after at SS
     - -45.2 / +31.5 ps, ``scan_en`` held
     - -79.9 / +16.0 ps, ``scan_en`` free (1,112 buffers)
   * - shift hold stage, before / after at FF
     - -26.0 / +15.0 ps, ``scan_en`` held
     - -49.3 / +15.0 ps, ``scan_en`` free

p15 was then detail-routed (12 threads, 1 h 47 min): 0 router markers (9,615 in the first round, 763 in the
second, then none), so the 0.48 um gap between stacked SRAMs removed the four M4 abutment markers. After
routing, setup +1.3 ps at SS (input paths from ``enc_axi_awready`` and ``enc_axi_wready`` through their input
hold buffers into early-clocked registers) and hold -4.5 ps at FF; clock insertion 519.3 ps at SS and 303.2 ps
at FF. The ECO stage's shift-mode check on the routed database read -16.5 ps at SS (53 ``fbc_status_push`` D
pins, two synchronisers' first stages at -6.6 and -3.0 ps, four scan inputs) and -8.8 ps at FF. The stage
first padded scan inputs only and was stopped; it now also pads a non-scan endpoint where the functional
setup slack allows (``flow/top/eco.tcl``), which gave 579 buffers on 515 endpoints. That ECO's detailed
route was cut off with the machine, and the routed database was lost with it.

Run p16: both levels from an empty build folder
-----------------------------------------------

The machine that held p15 was replaced, and with it every build. p16 is the whole flow from an empty build
folder at ``c22cf75``: the tile first (run t11, ``make tile-final tile-views``, 1 h 10 min; every figure of
its sign-off equal to t10's), then the top (``make top-final``, 8 threads a stage and 12 for detailed
routing). Its stages gave (``build/fbc_top/PROGRESS.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - p15
     - p16
   * - 5_place (after a trial global route)
     - from p14
     - setup +1.2 ps, hold -9.0 ps, overflow estimate 0
   * - 6_cts, setup / hold
     - +4.4 / -24.6 ps
     - +4.4 / -24.6 ps
   * - 7_1_groute, setup / hold (overflow 0)
     - +11.2 / +14.0 ps (777 hold buffers)
     - +12.0 / +14.2 ps (854 hold buffers; balance -10.0 to +15.3 ps from due)
   * - 7_1_shift, SS before / after (``scan_en`` free)
     - -79.9 / +16.0 ps
     - -79.4 / +16.7 ps (1,126 buffers)
   * - 7_1_shift, FF before / after
     - -49.3 / +15.0 ps
     - -49.8 / +14.9 ps
   * - 7_2_route (12 threads), markers; setup / hold
     - 0; +1.3 / -4.5 ps
     - 0 (9,551 in the first round, 793 in the second, 1 and then 0 after); +31.1 / -0.8 ps, 1 h 46 min
   * - 7_2_eco, shift-mode check before the repair, SS / FF
     - -16.5 / -8.8 ps
     - -11.2 ps on 163 endpoints under 15 ps / -4.6 ps on 411

The clock stage gives p15's figures to the tenth of a picosecond. From the global route stage on the two
runs part (77 more hold buffers here, and setup +31.1 against +1.3 ps after detailed routing); p15's
stages up to the scan stage were copied from p14's build folder, and the cause of the difference was not
traced. The ECO stage padded 435 shift-mode endpoints with 454 buffers (no endpoint was left for want of
setup slack), then repaired one slew miss and 15 hold endpoints at FF; no setup repair was
needed. It added 470 cells and routed 921 nets again.
The ECO's detailed route was at 30% of its first iteration (364 violations) when the machine was replaced
a second time; both build folders were lost, and run p17 repeats the whole flow from an empty folder.

Run p17: both levels from an empty build folder, signed off
------------------------------------------------------------

The machine was replaced once more and p17 repeats p16 from an empty build folder, with the flow as at
``4887c06`` (no file that a stage hashes has changed since ``c22cf75``): the tile (run t12, 41 minutes,
every figure equal to t10's), then the top, 8 threads a stage and 12 for detailed routing. The first
``make`` chain stopped at the clock stage: ``TILE_INSERTION`` is read when make starts, and the tile's
clock range did not exist yet. The flow now writes it in a make of its own and stops at once without it
(``flow/top.mk``); the top was then resumed with ``make top-final``. Every stage up to detailed routing
gave p16's figures to the tenth of a picosecond (``build/fbc_top/PROGRESS.txt``): 5_place setup +1.2 ps
and hold -9.0 ps after a trial global route, 6_cts +4.4 / -24.6 ps, 7_1_groute +12.0 / +14.2 ps with no
overflow, 7_2_route 0 router markers, setup +31.1 ps and hold -0.8 ps at FF. Detailed routing took
51 minutes this time.

The ECO stage (``7_2_eco.rpt``, "ECO figures"), on extracted parasitics of the routed database:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - slew misses at SS
     - 1
     - 0
   * - setup WNS at SS
     - +31.1 ps
     - +31.1 ps
   * - hold WNS at FF
     - -1.7 ps
     - +13.3 ps
   * - shift-mode hold WNS at SS
     - -11.2 ps (163 endpoints under the 15 ps margin)
     - +15.1 ps (none under)
   * - shift-mode hold WNS at FF
     - -4.6 ps (411 endpoints under)
     - +13.3 ps (26 under)
   * - router markers
     - 0
     - 0

It placed 454 shift-mode hold buffers on 435 endpoints (none left for want of functional setup slack),
one slew buffer and 15 hold buffers, 470 cells in all, and routed 921 nets again: 1.6 minutes of repair
and 55.8 of routing, the router's count going 788, 278, 277, 0 over four passes.

``signoff run signoff/fbc_top.toml -j 10 --record --out build/signoff/fbc_top``, every check in one run
(31 minutes, DRC the longest at 25), ends ``SIGNOFF PASS fbc_top: 29 passed``; the tile's
``signoff run signoff/fbc_tile.toml -j 4 --record`` on the same build ends ``SIGNOFF PASS fbc_tile:
27 passed``. The top's figures against p13's:

.. list-table::
   :header-rows: 1

   * - check
     - p13
     - p17
   * - slack, setup
     - +29.5 ps at SS
     - +23.1 ps at SS (``enc_axi_awready`` to a code FIFO register); +149.5 ps at TT, +218.5 ps at FF
   * - slack, functional hold
     - -7.8 ps at FF on 7 endpoints
     - +13.3 ps at FF (``u_decoder.row_address[3]_reg`` to an SRAM's ``addr_in[3]``), +19.8 ps at SS
   * - slack, shift-mode hold
     - -71.9 ps at SS, -47.8 ps at FF
     - +15.1 ps at SS, +16.6 ps at TT, +13.3 ps at FF
   * - clocks, clock slew at TT
     - 167.5 ps on 37 of 7,480 pins
     - 22.9 ps, none over 60 ps
   * - clocks, port registers
     - 28.6 ps from the mean at SS
     - 23.1 ps for ``clk`` against 47.2 ps, 37.0 ps for ``pclk`` against 250 ps
   * - electrical
     - pass (308.1 ps)
     - pass, worst slew 312.8 ps at SS against 320 ps, capacitance 16.6 fF against 23.04
   * - ir
     - 1.71% VDD, 1.69% VSS
     - 2.12% VDD and 1.78% VSS against 2.25%, both worst at an SRAM clock leaf (``clk_sram_0`` and
       ``_1``)
   * - routing
     - 4 M4 markers at the SRAM abutments
     - 0 opens, shorts and rule violations of 48,213 nets
   * - drc
     - pass on 183 of 913 windows
     - pass on 183 of 913 windows (258 rules)
   * - goals
     - die 85,996 um2
     - die 85,996 um2 against 86,000; 5.39 ready cycles a block against 8.0
   * - lvs, equiv, rtl, gatesim, crossings, grid, macros, power, sdc, bench, coverage, mutants
     - pass
     - pass; power 159 mW at TT on the workload

The IR drop on VDD rose from 1.71% to 2.12% with the same grid; the worst point is an SRAM clock leaf, and
the routed center carries 6,867 hold buffers where p13 had 5,685 (``make check-floorplan-final``). Which
share of the 0.41 points each change carries was not read; the margin left is 0.13 points.

The project's own checks on p17 and t12 (``build/checks``):

- ``make check-skew``: 54.7 ps at SS (500.9 to 555.6 ps) and 60.6 ps at FF (282.9 to 343.5 ps) over
  33,993 register and SRAM clock pins, against 100 ps. The arrival table at SS:

  ============  =======  ========  ========  =========
  region         sinks    min ps    max ps    skew ps
  ============  =======  ========  ========  =========
  top            7,049     503.6     555.6      52.0
  u_tile_w3      3,368     513.9     547.7      33.8
  u_tile_w2      3,368     508.9     542.7      33.8
  u_tile_w1      3,368     511.0     544.7      33.8
  u_tile_w0      3,368     500.9     534.6      33.8
  u_tile_e0      3,368     511.2     545.0      33.8
  u_tile_e1      3,368     520.4     554.2      33.8
  u_tile_e2      3,368     505.7     539.5      33.8
  u_tile_e3      3,368     510.2     544.0      33.8
  all           33,993     500.9     555.6      54.7
  ============  =======  ========  ========  =========

- ``make check-flat-timing``: every mode and corner passes. Functional SS setup +18.4 ps and hold
  +19.8 ps, FF setup +208.2 ps and hold +10.4 ps; shift mode hold +15.1 ps at SS and +10.4 ps at FF. Into
  every tile the broadcast paths meet setup by at least 344.5 ps at SS (``row[125]`` into W3) and hold by at
  least 33.0 ps at FF (``east_row[99]`` into E0); the stall paths by at least 288.5 ps (``stall_tile[0]``
  into W3's gates) and 80.5 ps (E0). The scan hops into the tiles hold by at least 18.3 ps at FF.
- ``make check-scan``: both chains of the tile (1,684 flops each) and all 16 of the top (2,151 to 2,152
  flops, 34,424 in all) shift.
- ``make check-reset-x``: passes on the RTL and on both final netlists (3,379 samples, none unknown).
- ``make check-targets``: SLVT 0.6% of the tile, 0.3% of the top, 0.6% of the whole macro; IR of tile and
  top 0.39% + 2.12% = 2.51% against 3%.
- ``make check-floorplan-final``: both levels pass. The tile places at 58.4% and routes at 61.8%; the
  center places at 34.3% and routes at 39.7%, the growth being 6,867 hold buffers (501 um2), 1,611 clock
  tree cells (276 um2) and 417 other cells (38 um2). The check first failed 14 top flops as off
  ``scan_en``: their enable comes through 64 repair buffers, one past the check's bound on the walk. The
  walk now ends only at a net seen before (``scripts/check_floorplan.py``; it still fails the tile with one
  SE pin cut). A 64-buffer chain on ``scan_en`` is legal and timed (shift-mode setup passes by 4.3 ns),
  but it is long: the repair buffers follow one path across the die rather than a tree.
- ``make handoff`` writes the views of both levels from p17 and t12 into ``build/handoff/``.
- ``signoff run signoff/<level>.toml --release`` on the same build, with its own ``--out``: ``SIGNOFF PASS
  fbc_tile: 28 passed`` and ``SIGNOFF PASS fbc_top: 30 passed``, the record check matching every figure of
  ``runs/signoff.csv``. This is the release bars run on p17. It is not the release build, which
  starts from a clean checkout at a tagged commit.
- ``make check-boundary``: the tile's Liberty view against the flat tile on 32 boundary paths a check.
  Liberty minus flat is 4.3 to 83.2 ps on setup and -15.3 to +14.9 ps on hold at SS, 1.8 to 60.4 ps and
  -1.9 to +7.5 ps at FF; the largest at both corners is W3's broadcast setup. No path that the view meets
  misses flat, so the check passes, but the view is optimistic on setup by up to 83.2 ps (45.9 ps on p13)
  and on hold by up to 14.9 ps, where the hand-off asks for a few picoseconds. Its cause is traced under run p18.

Run p18: the release build
--------------------------

Run p18 (tile t13) is the release build of ``v1.0``. Its flow differs from p17's in the ECO stage only,
for the cause traced below. It ran in these steps, each from a fresh clone, into one build folder that was
empty at the start:

1. ``make signoff`` at ``56b6db0``, from 22:03 UTC. The tile's stages took 30 minutes and the top's 2 h
   32 min (synthesis to GDS, 22:33 to 01:05). The tile's sign-off passed (28 checks). The top's sign-off
   stopped in every check that times: ``there is no file build/fbc_top/tile_views/views/fbc_tile_tt.lib``,
   the tile's typical view that ``signoff/fbc_top.toml`` reads. Only ``make handoff`` wrote it, which the
   p17 build had run before its sign-off. The checks that read the top's sign-off output failed with it;
   scan, the four-state reset and the floorplan passed.
2. ``acdd396`` adds the typical view to the target's top step and changes no file that a stage hashes.
   ``make signoff`` at ``acdd396`` on the same build folder, from 01:26: no stage ran again by its content
   stamp. The via, names and GDS steps, whose rules follow file dates, ran again on the new clone's dates;
   the final stage's stamp, which hashes the database they give, did not change, and both GDS files were
   written again from the same final databases. It ended ``every sign-off step passed`` at 02:10: ``SIGNOFF PASS fbc_tile: 28 passed``
   and ``SIGNOFF PASS fbc_top: 30 passed`` (``-j 8``, the record check within 2% of
   ``runs/signoff.csv`` on every figure), and every own check passed (below).
3. ``signoff run signoff/<level>.toml --release`` on both levels, each with its own ``--out``:
   ``SIGNOFF PASS fbc_tile: 28 passed`` and ``SIGNOFF PASS fbc_top: 30 passed``, the record check within 2%
   of ``runs/signoff.csv`` on every figure. Then ``make handoff`` wrote the views of both levels into
   ``build/handoff/``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the twelve stand-alone SDC files.
   ``signoff run signoff/fbc_top.toml -j 8 --record`` on the same build (``SIGNOFF PASS fbc_top:
   29 passed``, the record check not applicable) then wrote p18's figures into ``runs/signoff.csv``: cell
   area 6,586.82 um2, wire 534,066 um, setup slack 23.089 ps and power 158.994 mW in place of p17's; the
   tile's figures did not change.
   Against p17's hand-off, the SDC's reference registers of the top's ``clk`` moved with the mean, and ``A``
   by at most 0.8 ps (TT, functional); the tile's files and the top's Liberty clock pins give the same
   figures.

The tile's view on the boundary paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On p17, ``make check-boundary`` found the tile's Liberty view 83.2 ps optimistic on W3's broadcast setup
at SS. The worst path through ``u_tile_w3/bcast_row[125]`` was read in both sessions (``report_checks
-through``, ``-fields {slew cap}``). It starts at ``u_block_reader.u_launch_west.row[125]_reg``, whose
INVx3 drives the row bit to the four west tiles over 44.3 fF, and it reaches W3's pin with a 562.5 ps edge
flat (585.8 ps in the session with the view). Flat, the first cell behind the pin, a BUFx2 hold buffer,
takes 88.3 ps at that edge. The view gives the pin one setup value and one hold value (``setup_rising`` and
``hold_rising``, scalar), taken with a sharp edge at the pin, because ``flow/common/views.tcl`` writes the
views without the SDC's driving cell. For scale, the kit's BUFx2 at SS with a 1.44 fF load takes 19.1 ps
at a 5 ps edge and 49.2 ps at 320 ps, the last point of its table (rise).

The edge was over the kit's 320 ps limit as well. With a slew and capacitance count added to flat timing
(``scripts/flat_timing.tcl``, part of ``make check-flat-timing``), p17's flat design fails the check at
SS: ``max_slew 9 pins over the limit``, all of them hold buffers inside W1 to W3, up to 585.9 ps, on the
nets of ``bcast_row[121]``, ``[122]``, ``[125]`` and ``[126]`` (6 pins at FF). Neither level's sign-off
lists them. The tile's sign-off times its inputs from the BUFx2 that its SDC assumes. The top's sign-off
reports its worst pin as a top cell at 312.8 ps, and the tile's view gives its input pins no limit, so no
repair of the top saw them either.

The ECO stage now puts the kit's 320 ps on the whole design (``set_max_transition 320
[current_design]``), so that the tiles' pins carry it too; the timer takes no limit on an instance's pin
(STA-0100). The stage was first run on p17's routed database (p17e): 12 pins over before repair, 10 of them
tiles' pins; ``repair_design`` put 9 buffers on 5 nets. Two pins stay over in the stage's count,
``test_mode`` into W3 and W2 at 348.2 and 326.7 ps. Every mode holds ``test_mode`` constant, and
``repair_design`` passes constant nets by, so the flat check, which holds it as sign-off does, does not
count them. p17e's incremental route ended with 0 violations, its sign-off passed (30 checks) and its
flat timing counted 0 pins over either limit. p18's stages up to detailed routing give p17's figures, so
its ECO stage starts from the same database as p17e's.

Stages and ECO
~~~~~~~~~~~~~~

The tile (t13) took 30 minutes and its ``7_final.rpt`` and SS view equal t12's. The top's stages up to
detailed routing give p17's figures to the tenth of a picosecond (``build/fbc_top/PROGRESS.txt``).
The ECO stage (``7_2_eco.rpt``, "ECO figures"):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - slew misses at SS
     - 12 (10 on the tiles' pins)
     - 2 (``test_mode``, held constant)
   * - setup WNS at SS
     - +31.1 ps
     - +31.1 ps
   * - hold WNS at FF
     - -1.7 ps
     - +13.3 ps
   * - shift-mode hold WNS at SS
     - -11.2 ps (163 endpoints under the 15 ps margin)
     - met
   * - shift-mode hold WNS at FF
     - -4.6 ps (411 endpoints under)
     - +13.3 ps
   * - router markers
     - 0
     - 0

It placed 454 shift-mode hold buffers on 435 endpoints, 9 slew buffers and 15 hold buffers, 478 cells in
all, and routed 933 nets again, the router's count going 847, 289, 288, 0 over four passes.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

Both sign-off runs of step 2 give the figures of p17e's sign-off to the last digit (every figure of the two
``report.json``), and the tile's equal t12's. The top against p17:

.. list-table::
   :header-rows: 1

   * - check
     - p17
     - p18
   * - slack, setup
     - +23.1 ps at SS
     - +23.1 ps at SS (``enc_axi_awready`` to a code FIFO register); +148.7 ps at TT, +218.6 ps at FF
   * - slack, functional hold
     - +13.3 ps at FF
     - +13.3 ps at FF (``u_decoder.row_address[3]_reg`` to an SRAM's ``addr_in[3]``), +19.8 ps at SS
   * - slack, shift-mode hold
     - +15.1, +16.6, +13.3 ps at SS, TT, FF
     - +15.2, +16.7, +13.3 ps at SS, TT, FF
   * - clocks
     - clock slew 22.9 ps at TT; port registers 23.1 ps from the mean (``clk``)
     - the same
   * - electrical
     - worst slew 312.8 ps at SS, 16.6 fF
     - the same (a top cell, ``_39792_/B``)
   * - ir
     - 2.12% VDD, 1.78% VSS
     - 2.12% VDD (14.8 mV at ``clk_sram_0``), 1.78% VSS, against 2.25%
   * - routing
     - 0 opens, shorts and violations of 48,213 nets
     - 0 of 48,221 nets
   * - drc, lvs
     - pass; DRC on 183 of 913 windows
     - the same
   * - cells, area, wire
     - 6,584.5 um2 of cells, 534,189 um of wire
     - 6,586.8 um2, 534,066 um
   * - power
     - 159.0 mW at TT on the workload
     - 159.0 mW

The own checks of step 2 (``build/checks``):

- ``make check-flat-timing``: both modes at SS and FF pass, with no pin over the slew or capacitance limit.
  Functional SS setup +20.1 ps and hold +19.8 ps, FF setup +208.0 ps and hold +10.4 ps; shift-mode hold
  +15.2 ps at SS and +10.4 ps at FF. Into every tile the broadcast paths meet setup by at least 374.4 ps at
  SS (``east_row[90]`` into E3; p17: 344.5 ps, into W3 behind the slow edge) and hold by at least 33.0 ps at
  FF (``east_row[99]`` into E0); the stall paths by at least 288.5 ps and 80.5 ps; the scan hops into the
  tiles hold by at least 18.3 ps at FF.
- ``make check-skew``: 54.7 ps at SS (500.9 to 555.6 ps) and 60.5 ps at FF (282.9 to 343.5 ps) over
  33,993 clock pins, against 100 ps.
- ``make check-scan``: the tile's two chains of 1,684 flops and the top's 16 chains of 2,151 to 2,152
  flops shift.
- ``make check-reset-x``: passes on the RTL and on both final netlists (3,379 samples, none unknown).
- ``make check-targets``: SLVT 0.6% of the tile, 0.3% of the top, 0.6% of the whole macro; IR 0.39% +
  2.12% = 2.51% against 3%.
- ``make check-floorplan-final``: the tile places at 58.4% and routes at 61.8%, the center 34.3% and 39.7%;
  ``scan_en`` reaches the top's scan flops through at most 64 buffers.
- ``make check-boundary`` (after step 2, on the same build): Liberty minus flat 4.3 to 45.5 ps on setup and
  -15.3 to +14.9 ps on hold at SS, 1.8 to 32.6 ps and -1.9 to +7.5 ps at FF; the largest is E3's broadcast
  setup at SS and W3's at FF (p17: 83.2 ps and 60.4 ps, both W3). No path that the view meets misses flat.
  The hold figures equal p17's.

Scan
----

Each chain now enters its tile from its ``scan_in`` port through the RTL's own connection, leaves the
tile into its sixteenth of the top's flops, and ends next to its ``scan_out`` port (``flow/top/scan.py``).
p12's scan stage put 81 repeaters on hops across the tiles. The tile's own chains are ordered by clock-gate
domain (:doc:`tile_outline`).

Not run or still open
---------------------

- p13's misses (hold in both modes, clock slew at TT, the SRAM abutment markers) are closed since p17 by the
  clock stage's gate trees (p14), the SRAM gap in the floorplan and the ECO stage; ``signoff/pending`` is
  empty.
- ``make signoff`` as one command ran on p18 in two steps (above): at ``56b6db0`` it built everything and
  stopped the top's sign-off for want of the tile's typical view; at ``acdd396`` it passed on the same build
  folder without rebuilding a stage.
- The tile's Liberty view is optimistic on the boundary paths by up to 45.5 ps on setup and 14.9 ps on hold
  (``make check-boundary`` on p18). The cause is the edge at the pin: the views' input constraints are
  single values taken with a sharp edge, and the broadcast nets reach the tiles with edges of up to 320 ps.
  A view with constraints that follow the input edge, or broadcast nets held to much sharper edges, was
  not tried.
- The top's Liberty views give ``min_clock_tree_path`` above ``max_clock_tree_path`` at FF, and none for
  ``pclk``. As read in the writer's public source, the latest sink's latency is written without a tile's own
  clock tree; this was not checked against the installed writer, and the views were not corrected.
- Static IR on VDD is 2.12% against 2.25%, 0.41 points above p13's with the same grid; the share of the
  added hold buffers in it is not read.
- ``scan_en`` reaches some flops through 64 repair buffers in one path across the die.
- ``test_mode`` reaches W3 and W2 with 348.2 and 326.7 ps edges in the ECO stage's count; the net is held
  constant in every mode and ``repair_design`` passes it by.
- ``flow/top/global_route.tcl`` repeats the route and repair steps of ``flow/common/global_route.tcl`` so
  that the balance can sit between them. Moving the balance into a hook of the common script would change
  the tile's stamps, so it waits for the tile's next rebuild.
