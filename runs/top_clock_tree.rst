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

Repeaters, chain order and leaves of their own
----------------------------------------------

The build directory was laid anew for this work, so the tile was rebuilt from the same commit with the
same result (setup +29.5 ps, hold +10.1 ps, insertion 195.1 ps at SS) and signed off again
(``signoff run signoff/fbc_tile.toml``: SIGNOFF PASS, 27 passed). The top was rebuilt on it.

Scan. ``flow/top/scan.py`` now puts a BUFx4 in every channel that a chain hop crosses, and one every
100 um or less across the center, on hops longer than 60 um: 143 repeaters. Each chain walks one clock domain
at a time, so a hop from a gated tree into another comes only once a domain. The first build started some
east chains on an APB register, and the hop from ``scan_in`` then fell under the clock crossing's 943 ps,
counted from the core's mean arrival at the port: -186.8 ps at ``6_cts``. Chains now start in the core
domain, and the script stops if one does not.

Run p9 (``c4382ab``) then passed its clock stage (setup +0.1 ps, hold +14.7 ps at ``6_cts``; top registers
551.5 to 654.4 ps at SS) and went on to global route. Repair on the global route's parasitics took setup from -262.7 ps (``scan_out[1]``)
to +10.1 ps, so the repeaters and repair together close the long tail that p8 left at -158.1 ps. Hold repair
then started from -153.1 ps on 366 endpoints and printed no progress in 30 minutes, and the run was
stopped. The worst hold path, read on a separate global route of the same database, was inside the compare
tree:

.. code-block:: none

     5   41.54   17.98   73.83   98.52 ^ clk_trunk_e0/Y (BUFx12_ASAP7_75t_L)
     1    1.77    7.36   14.05  273.75 ^ clk_gates_e0_1/Y (BUFx4_ASAP7_75t_L)
                                324.31 ^ u_compare_tree.pair_code[131]_reg/CLK
                                413.77 v u_compare_tree.side_code[3]_reg/D
     3   46.23   23.88  114.97  348.16 ^ clkbuf_leaf_3_clk/Y (BUFx8_ASAP7_75t_L)
     1    2.09   12.38   96.68  444.85 ^ u_compare_tree.u_node_east.u_data_gate.u_icg/GCLK
                                495.69 ^ u_compare_tree.side_code[3]_reg/CLK
                                -95.77   slack (VIOLATED)

The tree builder's ``clkbuf_leaf_3_clk`` stood in the channel E0|E1 at x = 619 um and fed the east compare
node's clock gate at x = 531 um, across tile E0. Its net read 22.6 fF on placement parasitics and 46.2 fF
on the global route, and the gate came 97 ps later than placement had shown. The same register-tree
leaf was the fault in p7.

Run p10 changes the clock stage in three ways:

- The gate leaves reach 24 um from the tile's edge instead of 12, so the center's front stages next to W0
  and E0 (the west and east compare nodes and both launch stages' gates) also hang on leaves of their
  channel's trunk buffer, 16 gates in all.
- Each SRAM has a BUFx12 leaf of its own, driven from two levels above its nearest register-tree leaf.
  Hung on that leaf itself, two SRAM clock pins (25 fF each) loaded it with 64 fF, and the SRAMs and the
  leaf's flops came 50 to 65 ps after the mean.
- Every other core clock gate is a target of the balance rounds too, padded in front of its clock pin, and
  only a late tile pin delays the register tree. In a trial where late SRAM leaves could also delay it, the
  rounds chased them and the mean rose by about 150 ps a round.

In p10 (``478b33b``) the rounds ended within -9.2 and +33.5 ps of due; the late end is the write master's
code FIFO gates, whose trees the builder made deeper than the register tree's, and padding cannot make a
group earlier. At ``6_cts`` the stage read setup +0.3 ps and hold +13.4 ps with 43,962 cells, and the top's
registers spanned 597.9 to 653.7 ps at SS (mean 607.5 ps) and 333.5 to 371.5 ps at FF, with the tile pins at
404.3 to 412.8 ps at SS. Global route ended with no overflow. Repair took setup from -366.7 ps
(``scan_out[1]``) to -14.3 ps and hold from -84.3 ps on 354 endpoints to +15.0 ps with 772 hold buffers, in
ten minutes; after the incremental reroute the stage read setup -44.8 ps (154 endpoints) and hold +14.6 ps
(``7_1_groute.rpt``). Every failing setup path runs from the far compare nodes into the center's side
registers, and the launch clock is the cause:

.. code-block:: none

                      788.0  788.0   clock network delay (propagated)
                16.0    0.0  788.0 ^ u_compare_tree.pair_error[1]_reg/CLK (SDFHx4_ASAP7_75t_L)
     ...
                      574.6 1517.6   clock network delay (propagated)
                            -44.8   slack (VIOLATED)

``pair_error[1]_reg`` hangs on the gate leaf of the E2|E3 node, behind the trunk root and three trunk
buffers. On placement parasitics its clock arrived at 630.6 ps; on the global route's, 788.0 ps. The balance
rounds measure on placement parasitics (clock nets estimated on M5), and this branch came 157 ps later once
routed; which of its nets took the delay was not read in this run.

Detailed routing and the first sign-off of the top
--------------------------------------------------

Detailed routing of p10 took 84 minutes at 12 threads, most of it in the first two passes (9,236 and then
653 violations), and ended with 4 markers after 60 passes: M4 spacing between four SRAMs' pin shapes, just
above their clock pins, and the ``read_data[0]`` wire of the SRAM beside each. The SRAMs have no layout in
the kit and stand in the GDS as black boxes, so sign-off's DRC does not see these shapes. The final report then read setup -69.2 ps and
hold -9.2 ps. The clock stage names each buffer after the net it drives, and a Verilog module cannot hold a
net and an instance of one name: sign-off's reading of the final netlist stopped at ``clk_channel_e1``. A new
stage (``flow/top/names.py``, ``7_4_names``) gives the 38 such nets a suffix on the routed database; with the
names apart the final report read setup -85.1 ps (375 endpoints) and hold -48.0 ps, the same as sign-off
below, which suggests that the clashing clock nets had lost their parasitics in the flow's own report.

The first full ``signoff run`` on this database was stopped after fourteen checks, with these faults in the
project's setup rather than the design:

- LVS: the GDS merge read no LEF for the tile, so the DEF reader placed each flipped east tile (FN) from its
  corner instead of its far edge, one tile width west. ``flow/common/gds.py`` now reads the macros' LEFs.
- crossings: 500 crossings had no entry. They are now listed by scheme: the handshake synchronizers, the two
  resets, the held configuration and status words (qualified), the scan hops from APB registers into the
  tiles' chains (other) and the 13 code bits that each tile ties low (static).
- structure: 62 outputs that the interface fixes (IDs, burst fields, the six low address bits, write
  strobes) and 22 inputs that it leaves unused (RID, BID, RLAST and the code bits above the widest payload)
  are now listed under ``[[allow]]`` with their reasons.

``signoff run --only structure,crossings`` then passed both. The equivalence check compares the tiles' inputs
as well and finds 16 of 1,824 different: the tiles' ``scan_in`` pins, which the scan stage rewires.
``[[inserted]]`` takes only the design's own ports ("matches no port of the final netlist" for
``u_tile_*/scan_in*``), so these 16 pins stay a listed miss, and the scan shift simulation through all 16
chains (``make check-scan``, SCAN PASS on this netlist) stands in for them.

The second full run, with those entries and the merged GDS fixed (flow ``1c6bff0``), is the record of the
top's first full pass. Its failing checks, each a row of ``signoff/pending``:

.. code-block:: none

    FAIL  slack        setup/func/SS -85.1 ps on 362 of 16,734 endpoints; hold/func/FF -48.0 ps (50);
                       hold/shift/SS -943.7 ps (208); scan_out[1] -1.5 ps
    FAIL  electrical   258 pins over 320 ps slew at SS, worst 2.425 ns on the test_mode net
    FAIL  clocks       port registers 77.2 ps from the mean (26 over 47.2 ps); one clock slew 99.5 ps
    FAIL  routing      4 M4 spacing markers at SRAM pins, 1 M1 corner spacing
    FAIL  ir           6.90% on VDD, 4.39% on VSS against 2.25%
    FAIL  equiv        16 of 1,824 macro inputs differ: the tiles' scan_in pins
    FAIL  rtl          156 of 7,505 registers undecided; the same 16 tile scan_in pins differ
    FAIL  sdc          the scan ports had no [[timing.port]] entry; the functional mode gives them none
    ERROR record       runs/signoff.csv has no row for the top (written by a --record run once it passes)
    OPEN  goals        bench_ready_cycles_per_block 5.39 against the limits file's 4.0
    PASS  lock size placement structure design grid crossings parasitics macros power corners lvs
          bench exceptions constrained coverage gatesim mutants drc levels
    SIGNOFF FAIL fbc_top (not signed off): 20 passed; failed: equiv, rtl, routing, ir, slack, clocks,
          electrical, sdc, record; open: goals

DRC ran on 192 of the die's 957 windows, as the command draws them, and passed; 58,287 markers there lie
in rules that stock blocks break too, which it does not judge.

The project's own checks on the same database (``make check-scan check-reset-x check-floorplan-final
check-flat-timing check-skew check-targets``): SCAN PASS through all 16 chains, RESETX PASS, the top's floorplan 19 of 19,
the tile's utilization 63.9% against 58%, flat timing as above, SLVT 0.8% of the whole macro, IR drop of
the two levels 7.38% against 3%, and clock skew 318.0 ps at SS across the
hierarchy:

.. code-block:: none

    region      sinks    min ps    max ps   skew ps
    top          7049     562.2     856.3     294.1
    u_tile_e0    3368     552.3     601.9      49.6
    u_tile_e1    3368     648.6     698.2      49.6
    u_tile_e2    3368     734.4     784.0      49.6
    u_tile_e3    3368     820.7     870.3      49.6
    u_tile_w0    3368     563.9     613.4      49.6
    u_tile_w1    3368     640.0     689.6      49.6
    u_tile_w2    3368     632.4     682.0      49.6
    u_tile_w3    3368     691.1     740.7      49.6

The tiles' flops step later along the trunk, about 85 ps a tile to the east. The clock stage balanced the
trunk on placement parasitics, where the tile pins stood within 9 ps of each other, so the trunk's routed
delay is what the next clock stage has to measure: either by balancing on global-route parasitics of the
clock nets, or by feeding each tile from the root on a branch of its own so that the errors do not add up
along the chain. The setup misses (far compare node into the center) and the skew share that cause. The
shift-mode hold misses are a second one: in that mode the test clock mux feeds the APB block's tree from
``clk``, and nothing balances that tree against the core's.
