Timing views that agree with the layout
=======================================

Release 1.0's Liberty views were the timer's own writer (``write_timing_model``) on each level's final
database, one corner a session, in the functional mode only. This record gives the causes found in them,
the views that replace them, and both against flat timing of the same routed design. The build is run p19
with tile t14 (``make signoff`` from an empty build folder; README, "Release 1.0.1").

Causes
------

Each was read on tile t14, whose database equals t13's (``7_final.rpt``: setup +26.2 ps, hold +10.4 ps,
28,503 cells).

- **Scalar constraints at a sharp edge.** The writer gives each input one setup and one hold value, timed
  with no edge at the pin (the SDC's driving cell must be left out, since the writer would count it into
  every arc, the clock's too) and none at the clock pin. On the tile at SS, ``bcast_row[5]``'s rising setup
  margin is -22.7 ps at a 5 ps data edge and +11.8 ps at 320 ps, and -22.7 ps at a 5 ps clock edge and
  -40.7 ps at 80 ps (``build/fbc_tile/characterize/func_ss/checks.tsv``).
- **No derates in the constraints.** The writer sets the SDC's derates aside while it times, and the level
  above applies its own derates to a macro's delays but not to its checks. The 5% early and late derates of
  the tile's own data and clock paths are therefore lost from every setup and hold value.
- **One delay for both analyses.** The writer gives each output the latest arrival, so the early analysis
  above reads the late path. This timer's early analysis runs faster than its late one even with no derate
  set: ``res_code[0]`` of the tile arrives at 315.6 ps early and 333.1 ps late at SS with a 30 ps clock
  edge, every cell of the path a little faster early (the cause inside the timer was not traced). With the
  late view alone read for both analyses, the check below found every output's hold optimistic, by
  18.0 ps on ``res_code[0]`` at SS.
- **Clock tree paths.** The writer takes the earliest and latest sinks of a clock whose source is the
  pin. At the top that leaves out the tiles' own trees (the tiles were their views) and every register
  behind ``pclk``, whose registers see the generated clock at the test clock mux, not the pin's clock.
- **One mode.** Only the functional SDC was read, so shift mode had no view.

The views
---------

``flow/common/characterize.tcl`` measures each level, mode and corner in a session of its own, on the
final netlist and SPEF, the top flat with every tile as its netlist and parasitics. The SDC is the mode's,
without the driving cells, port delays and loads, which are the chip's, and with no uncertainty.
``flow/common/liberty_view.py`` then writes two views from it:

- setup and hold of each data input as tables over the data pin's edge (5, 50, 120, 200 and 320 ps) and
  the clock pin's edge (5, 30 and 80 ps), measured on the derated design: the worst slack from the pin to
  the clock's registers with the data leaving the pin at the clock's edge. The margins are measured along
  the grid's first row and first column and summed inside it, since the data pin's edge moves only the
  data's path and the clock pin's edge only the clock's; on the tile's full grid the sum misses no point
  by 0.01 ps, and the tile is still measured on the full grid (``GRID=full``);
- clock-to-output of each output as a table over the clock pin's edge and the load, from the writer at
  each clock edge with the derates off, in a late view from the latest arrival and in an early view moved
  to the earliest;
- ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin at a 30 ps clock edge, from the
  earliest and latest arrival at the registers and SRAMs behind it, each midway between its early and late
  arrival (as ``make check-skew`` counts them). They are single numbers: with ideal clocks this timer takes
  a macro's clock tree path off its clock-to-output delay, and looks the path up at the slew of the unbuilt
  clock net (13,080 ps at a tile's ``clk`` pin in the top's placement), while the arcs themselves take the
  ideal edge. A first build with the tree paths as tables over the edge put the top's placement at
  -2,079.9 ps setup and -1,288.3 ps hold; it was stopped, and the same placed database times at -45.5 and
  -29.1 ps with single numbers;
- the kit's 320 ps ``max_transition`` on every input, and no arc on a port that the mode holds constant.

A chip reads the pair, the early view with ``read_liberty -min``. The top's own stages read the tile's late
view at SS, where they repair setup, and its early view at FF, where they repair hold; its sign-off reads
the late views at SS and TT and the early view at FF, since the command takes one view a corner.

Against flat timing
-------------------

``make check-views`` (``scripts/view_check.tcl``) times each view as the only cell of a wrapper with the
level's ports, and the level flat, with the same stand-alone SDC (``make handoff-sdc``), and compares every
port's worst setup and hold slack and every clock pin's tree paths against the earliest and latest arrival
behind it. The bars are 5 ps optimistic and 25 ps pessimistic on a slack, and 5 ps either way on a tree
path. ``make check-views-writer`` runs the same check on release 1.0's method (``flow/common/writer_view.tcl``)
on the same databases, one view for both analyses, and is expected to fail.

.. list-table:: The tile's views against flat timing, view less flat (tile t14)
   :header-rows: 1

   * - view
     - setup, ps
     - hold, ps
     - tree paths (view, flat), ps
     - verdict
   * - release 1.0's method, ``func``, SS
     - +8.0 to +17.6
     - +6.1 to +22.2
     - min 168.6 against 180.0, max 212.7 against 213.7
     - fail: 579 misses, the worst ``bcast_row[97]`` hold 22.2 ps optimistic
   * - release 1.0's method, ``func``, FF
     - +2.9 to +11.1
     - +3.5 to +11.0
     - min 99.4 against 104.1, max 133.9 against 132.9
     - fail: 432 misses
   * - new pair, ``func`` and ``shift``, SS
     - -0.5 to +1.7
     - -0.3 to +1.6
     - min 182.1 against 180.0, max 215.9 against 213.7
     - pass
   * - new pair, ``func`` and ``shift``, FF
     - -0.1 to +1.3
     - -0.8 to +0.6
     - min 108.0 against 104.1, max 136.9 against 132.9
     - pass

The top's views and the tile's views inside the top follow from run p19 below.

.. list-table:: The top's views against flat timing, view less flat (run p19 with tile t14)
   :header-rows: 1

   * - view
     - setup, ps
     - hold, ps
     - tree paths, view less flat, ps
     - verdict
   * - release 1.0's method, ``func``, SS
     - +10.7 to +503.3 (``rst_n``, whose bound ignores the clock latency)
     - +7.2 to +48.5
     - ``clk`` min -15.6, max -2.4; ``pclk`` none
     - fail: 1,375 misses, among them the 81 APB ports, which have no arc at all
   * - release 1.0's method, ``func``, FF
     - +1.4 to +305.5
     - +6.9 to +28.9
     - ``clk`` min 292.4 against 296.5, max 230.2 against 354.3 (min above max); ``pclk`` none
     - fail: 1,043 misses
   * - first pair, ``func``, SS (``pclk``'s generated clock kept)
     - -15.2 to +4.1
     - -2.4 to +16.8
     - ``clk`` -1.1, ``pclk`` -3.0
     - fail: 47 misses, every one an APB input's hold (``apb_paddr[4]``, 16.8 ps optimistic)
   * - first pair, ``func``, FF
     - -9.2 to +3.5
     - -2.9 to +8.6
     - ``clk`` -1.3, ``pclk`` -3.3
     - fail: 3 misses, APB inputs' hold (``apb_paddr[2]``, 8.6 ps)
   * - pair, ``func``, SS
     - -9.1 to +4.1
     - -2.4 to +10.3
     - ``clk`` -1.1, ``pclk`` -3.0
     - fail: 2 misses, ``apb_paddr[4]`` and ``[2]`` hold, 10.3 and 9.5 ps optimistic
   * - pair, ``func``, FF
     - -7.3 to +3.5
     - -2.9 to +6.6
     - ``clk`` -1.3, ``pclk`` -3.3
     - fail: 2 misses, ``apb_paddr[2]`` and ``[4]`` hold, 6.6 and 6.3 ps optimistic
   * - pair, ``shift``, SS
     - -1.0 to +3.4
     - -1.7 to +2.4
     - ``clk`` -1.1
     - pass
   * - pair, ``shift``, FF
     - -1.5 to +2.7
     - -2.7 to +1.7
     - ``clk`` -1.3
     - pass

The first pair kept the SDC's generated clock at the test clock mux. This timer starts a generated clock
at its own pin, with no edge or driver from the port behind it: the top's ``pclk`` registers saw it at
199.5 ps for a 5, 30 or 80 ps edge on the pin, so the APB inputs' margins did not follow the pin's edge,
while flat timing with the SDC's BUFx2 on ``pclk`` (a 65.9 ps edge at SS) sees the registers later. The
measurement now deletes each generated clock first, so that its registers see the port's own clock through
the same cells; the APB inputs' margins then move with the pin's edge (``apb_paddr[2]``'s rising hold from
71.2 ps at a 5 ps clock edge to 82.0 ps at 80 ps, on the clock stage's netlist). With that, 45 of the 47
misses at SS and 1 of the 3 at FF went; ``apb_paddr[2]`` and ``apb_paddr[4]`` stay optimistic on hold by
9.5 to 10.3 ps at SS and 6.3 to 6.6 ps at FF, each with its setup pessimistic by a like amount, so the view
still places ``pclk``'s capture a little early for those two inputs' registers. Their cause was not traced
in this session (a third attempt was not made); they are listed misses.

The top's clock tree paths are given at the edge that the SDC's driver gives each clock pin and counted from
where the clock reaches the pins on the pin's net, so they leave out the driver's own delay, which the chip
owns: at SS ``clk`` reaches its sinks 489.7 to 551.3 ps after that point, and ``make check-skew`` reads 519.1
to 580.8 ps from the clock's source, 29.4 ps more: the delay of the SDC's BUFx2 into the pin, whose edge
there is 71.1 ps.

Run p19 with tile t14
---------------------

``make signoff`` from a clean checkout into an empty build folder. The tile's stages ran at ``629bae9``,
whose tile inputs equal every later commit's; they ran twice, the second time by a make from another
checkout that named the build folder by its absolute path, and that run's stamps were rewritten to the
relative path (every stage report equal). The rest ran from ``9170354``. Its first attempt had the clock
tree paths as tables over the edge and was stopped after the top's placement (above); the top then ran
again from synthesis, since the tile's views are among its stages' inputs. The checkout was moved to
``9d93962`` before the fourth phase; no file that the first three phases read changed content, and the
tile's views written again by the fourth phase equal those that the top's stages hashed. The fourth phase
was stopped once by hand while it ran (its characterization folders were removed under it) and was run
again as ``make -k -j 4 top-views check-flat-timing check-skew check-targets check-boundary``, then
``make check-views``; after the generated-clock change (``fed5cb5``) the top's functional views were
measured again and ``make check-views`` run once more, which gives the figures below. ``make
check-targets`` passed (SLVT 0.6% of the whole macro; IR 0.39% + 2.02% = 2.41% against 3%).

The tile's stages gave t13's figures (``7_final.rpt``: setup +26.2 ps, hold +10.4 ps, 28,503 cells), and
its sign-off passed: ``SIGNOFF PASS fbc_tile: 28 passed``. The top's stages (``build/fbc_top/PROGRESS.txt``),
with the tile's new views:

.. list-table::
   :header-rows: 1

   * - stage
     - p18
     - p19
   * - 5_place, setup / hold (after a trial global route)
     - +1.2 / -9.0 ps
     - +28.7 / -27.2 ps, overflow estimate 0
   * - 6_cts, setup / hold
     - +4.4 / -24.6 ps
     - -10.8 / -39.3 ps
   * - 7_1_groute, setup / hold (overflow 0)
     - +12.0 / +14.2 ps
     - +7.0 / +14.6 ps
   * - 7_2_route, markers; setup / hold
     - 0; +31.1 / -0.8 ps
     - 0; +17.7 / -1.3 ps (40 minutes)
   * - 7_2_eco
     - 478 cells (454 shift-mode, 15 hold, 9 slew buffers); slew misses 12 before repair
     - 503 cells (487 shift-mode buffers on 420 endpoints); no slew miss before repair, since the tile's
       pins now carry the kit's limit; setup +18.8 ps, hold +11.8 ps; 939 nets routed again (54 minutes)
   * - 7_final
     - 46,619 cells, 6,586.8 um2
     - 47,429 cells, 6,636.3 um2

The top's sign-off (``signoff run signoff/fbc_top.toml -j 8``) ended ``SIGNOFF FAIL fbc_top: 28 passed;
failed: routing, record``:

- **routing**: one M1 corner-spacing violation between nets ``_21017_`` and ``_21020_`` at (410.716,
  51.740) um, in the center. Both nets enter their cells through a VIA12 36 nm apart on the diagonal
  (``_21017_`` at (410.697, 51.723), ``_21020_`` at (410.733, 51.759)). The router left both with the
  kit's pad (18 x 22 nm) and reported no marker; the VIA12 step (``flow/common/via12_fix.py``) then turned
  ``_21017_``'s pad along its cell's M1 stub (22 x 18 nm), which leaves 16 nm to the other pad's corner in
  x and in y, where the kit's pads had left 18 and 14 nm. No earlier build met this case. Keeping the kit's
  pad there would break the deck's V0.M1.AUX.3, which the step exists for, so the fix is for the router to
  see the turned pads, or for the step to move the via along the stub; neither was tried in this session.
- **record**: ``excepted_endpoints`` 1,959 against 1,967 in ``runs/signoff.csv``, an exact count; every
  other figure lies within 2% of p18's. ``--record`` was not run, since the routing miss stands.

Every other check passed. Figures (``build/signoff/fbc_top/report.json``): setup +17.7 ps at SS, +146.5 at
TT, +208.1 at FF; functional hold +11.8 ps at FF (+21.4 SS, +21.3 TT); shift-mode hold +19.4 / +16.4 /
+11.8 ps at SS / TT / FF; static drop 1.94% on VDD (13.6 mV at ``clk_sram_0``) and 2.02% on VSS (14.1 mV at
``clk_sram_1``); power 159.1 mW; clock edges 21.2 ps at most;
cell area 6,640.0 um2; wire 534,889 um; DRC on its windows: pass.

The project's own checks on p19 and t14 (``build/checks``):

- ``make check-flat-timing``: every mode and corner passes. Functional setup +12.8 ps at SS and hold
  +10.4 ps at FF; shift-mode hold +19.4 ps at SS and +10.4 ps at FF; no pin over the kit's slew or
  capacitance limit. Into every tile the broadcast's setup is at least 353.3 ps (SS) and its hold at least
  32.4 ps (FF); ``stall``'s setup at least 199.3 ps and its hold at least 76.1 ps.
- ``make check-skew``: 61.7 ps at SS (519.1 to 580.8 ps) and 57.9 ps at FF (296.5 to 354.3 ps) over 33,993
  clock pins, against 100 ps.
- ``make check-boundary``, the tile's new pair inside the top: setup -0.3 to +2.0 ps and hold -0.8 to
  +1.2 ps at SS, -0.1 to +1.4 ps and -0.7 to +0.4 ps at FF; it passes. On p18 with release 1.0's view it
  was +4.3 to +45.5 ps on setup at SS.
- ``make check-scan``, ``check-reset-x``, ``check-floorplan-final``: pass (16 chains, 2,151 to 2,152
  flops; center 34.3% placed).

Static drop and the hold buffers
--------------------------------

The top's drop on VDD is 1.94% on p19, against 2.12% on p18 and 1.71% on p13 with the same grid; both
p18 and p19 are worst at the SRAM clock leaf ``clk_sram_0``. On VSS it rose from 1.78% to 2.02%, worst at
``clk_sram_1``; both stay under 2.25%. ``make ir-share`` (``scripts/ir_share.tcl``)
analyses the grid in the timer's own tool twice on p19's final database, with the default activity at TT
and bumps 50 um apart: with every cell switching, and with the 7,722 hold buffers switching nothing. At
``clk_sram_0`` the drop is 11.04 and 9.86 mV, so the hold buffers carry 10.7% of it there, about 0.21
points of sign-off's 1.94%. Its absolute figures are not sign-off's (its worst point, 80.4 mV, lies
elsewhere), and p13's database no longer exists, so the 0.41-point rise from p13 to p18 was not split
further: at most about half of it can be the hold buffers'.

Run p20: the VIA12 step's fix
-----------------------------

The routing miss of p19 came from ``flow/common/via12_fix.py``, which turns a VIA12's M1 pad along a
cell's horizontal M1 stub. A turned pad reaches 2 nm past the cut on both sides along the stub, so where a
stub ends at the cut the pad overhangs it, and the router never saw that overhang. From ``0fc295d`` the
step tests each overhang against the M1 of other nets and of no net (pins, obstructions, rails, routed
wires and pads, turned ones included) with the technology LEF's M1 spacing (18 nm, the corner rule judged
as plain spacing in both directions) and end-of-line keep-out, and where one would break a rule it gives
the via a pad the size of its cut, which adds no M1 to the pin's own. On p19's top ECO database it turned
37 of the 38 VIA12s and gave ``_21017_``'s at (410.697, 51.723) the cut-sized pad, the one via that
sign-off's routing check had found; the detailed router's checker (``drt::check_drc`` in a box around it)
then reads 0 markers, 1 before. On the tile's routed database the step writes a file equal byte for byte to
t14's (9,775 turned, none kept), so the tile's stages and views are t14's.

Run p20 is p19's build folder at ``0fc295d``: ``make top-ready`` ran the VIA12 step of both levels again
(the tile's database came out equal, so its final stage did not rerun) and the top's names, final and GDS
steps; the tile's typical and shift-mode views, older than ``fed5cb5``'s change to the characterization,
were measured again (the views that the top's stages read, ``fbc_tile_func_ss.lib`` and
``fbc_tile_func_ff_early.lib``, are equal to their hashes in the top's stage stamps). The top's final
report: setup +18.8 ps at SS, hold +11.8 ps at FF, 47,429 cells.

.. list-table:: Run p20's sign-off and checks (``build/signoff``, ``build/checks``)
   :header-rows: 1

   * - step
     - verdict
   * - ``signoff run signoff/fbc_top.toml -j 8 --record``
     - ``SIGNOFF PASS fbc_top: 29 passed`` (record written to ``runs/signoff.csv``, not compared)
   * - ``signoff run signoff/fbc_top.toml -j 8 --release``
     - ``SIGNOFF PASS fbc_top: 30 passed``, every record figure equal to the file
   * - ``signoff run signoff/fbc_tile.toml -j 4 --release``
     - ``SIGNOFF PASS fbc_tile: 28 passed``
   * - ``make check-scan``, ``check-reset-x``, ``check-floorplan-final``, ``handoff-sdc``
     - pass
   * - ``make check-flat-timing``, ``check-skew``, ``check-targets``, ``check-boundary``
     - pass, with p19's figures (below)
   * - ``make check-views`` on p20's first views
     - 6 of 8 pass; the top's functional views miss on ``apb_paddr[2]`` and ``[4]`` hold as on p19

The top's figures (``report.json``): routing 0 violations and 0 router markers; setup +17.7 ps at SS;
functional hold +11.8 ps at FF; shift-mode hold +19.4 / +16.4 / +11.8 ps at SS / TT / FF; port skew 29.3 ps
on ``clk`` (limit 47.2) and 34.9 ps on ``pclk``; static drop 1.943% on VDD at ``clk_sram_0`` and 2.020% on VSS
at ``clk_sram_1``; power 159.1 mW; cell area 6,640.0 um2; wire 534,889 um; DRC passes on 183 of 913 windows;
LVS (traced to the cells' pins) passes. ``runs/signoff.csv`` moved from p18's figures: setup 23.1 to 17.7 ps,
hold 13.3 to 11.8 ps, excepted endpoints 1,967 to 1,959, power 159.0 to 159.1 mW, cell area 6,586.8 to
6,640.0 um2. The own checks read as on p19: flat functional setup +12.8 ps (SS) and hold +10.4 ps (FF),
skew 61.7 ps (SS) and 57.9 ps (FF), boundary -0.3 to +2.0 ps, targets IR 0.39% + 2.02% = 2.41%.

The APB address inputs' hold: the third attempt
-----------------------------------------------

``scripts/view_check.tcl`` prints, for the ports named in ``TRACE_PORTS``, each session's worst setup and
hold path in full; with ``TRACE_EDGE`` those ports get an ideal edge of that transition in both sessions in
place of the SDC's BUFx2. On p20 at SS:

.. list-table:: ``apb_paddr[2]``'s worst hold path, p20, SS (ps)
   :header-rows: 1

   * - 
     - view, SDC's BUFx2
     - flat, SDC's BUFx2
     - view, ideal 77 ps edge
     - flat, ideal 77 ps edge
   * - driver's delay to the pin; edge at the pin
     - 35.55; 77.00
     - 41.11; 90.46
     - 0; 77.00
     - 0; 77.00
   * - wire to the first cell (``input5/A``); edge there
     - in the view's constraint
     - 0.00; 106.02
     - in the view's constraint
     - 13.99; 123.67
   * - hold slack
     - 144.44
     - 134.89
     - 108.89
     - 110.21
   * - view less flat
     - +9.5 (optimistic)
     -
     - -1.3
     -

With an ideal edge the view and flat timing agree within 1.3 ps (setup +2.6 ps), so the view's tables are
right at the pin. The miss is in the pin's load: Liberty gives a pin one lumped capacitance (17.76 fF here,
the 70 um of wire from the pin on the east edge, over tile E3, to its buffer in the channel), so the chip's
timer charges that wire through its driver's delay, and the view's constraint, measured from the pin,
counts the wire's delay (13.99 ps at this edge) a second time. Flat timing with a driver into the routed
net has the driver's delay and the wire's in 41.11 ps; the view has 35.55 ps plus the wire inside its
constraint. The inputs whose pins carry the most wire miss by the most: ``apb_paddr[2]`` and ``[4]``
(17.8 and 18.0 fF) by 9.5 and 10.3 ps, ``[0]`` and ``[1]`` (11.7 and 11.4 fF) by 3.2 and 3.4 ps, the
others (7 to 9 fF) by 1.3 ps at most.

The fix (``609e7b7``): the characterization records, on each input's worst hold path, the delay of the wire
from the pin to the first cell (``wires.tsv``), and the top's early views give each hold constraint without
it (``flow/common/liberty_view.py --early-hold-without-wire``). A driver into the lumped capacitance is
never later than at the wire's far end (Elmore), so the early view then errs on the safe side whatever
drives the pin, and the late view, which keeps the wire, errs on the safe side for setup. The tile's
views are left as they are: its pins' wires are short, its views lie within 1.7 ps of flat, and they are
among the top's stage inputs.

The top's views were measured again with the fix, at ``a348c8b``'s flow (``make -j 4 top-views``; a first
attempt at ``609e7b7`` stopped at ``pclk``'s margins in the functional mode, since the wire's path points
had overwritten the list of grid points, and ``a348c8b`` renames them; the shift mode, with one clock port,
was not touched). The tile's views, measured again on the new script's date, came out equal to the hashes in
the top's stage stamps. The wire to the first cell is under 0.1 ps on half of the top's inputs and largest on
``apb_paddr[4]``: 15.2 ps at SS and 15.3 ps at FF (``build/fbc_top/characterize/func_*/wires.tsv``).
``make check-views`` then passes on all eight views:

.. list-table:: The top's views against flat timing, p20 with the fix (view less flat, ps)
   :header-rows: 1

   * - view
     - setup
     - hold
     - ``apb_paddr[2]``, ``[4]`` hold
     - verdict
   * - ``func``, SS
     - -9.1 to +4.1
     - -4.9 to +3.6
     - -4.4, -4.8
     - pass
   * - ``func``, FF
     - -7.3 to +3.5
     - -9.0 to +3.0
     - -7.5, -9.0
     - pass
   * - ``shift``, SS
     - -1.0 to +3.4
     - -4.0 to +2.4
     -
     - pass
   * - ``shift``, FF
     - -1.5 to +2.7
     - -4.9 to +1.7
     -
     - pass

The tile's four views give the figures of p19 (-0.8 to +1.7 ps; tree paths within 3.9 ps), and the top's
tree paths are unchanged (``clk`` -1.1 and -1.3 ps, ``pclk`` -3.0 and -3.3 ps at SS and FF). ``make handoff``
then wrote both levels' GDS, LEF, netlist, SPEF, stand-alone SDC and views into ``build/handoff/``.

One more reading of the same logs, not traced: under the stand-alone SDC, the flat hold slack of nine APB
inputs is negative at FF, down to -30.5 ps on ``apb_penable`` (``apb_psel`` -9.6 ps at SS), in both this and
p19's check, with the views agreeing. The check deletes ``pclk``'s generated clock, while the hand-off SDC's
``A`` for ``pclk`` counts from the test clock mux; whether that accounts for it was not run. Sign-off's
functional hold, with the generated clock, is +11.8 ps. The last section traces it.

Last, ``make signoff`` at ``a856f3e`` (records after ``a348c8b``) on the same folder ran no stage again by
content and ended ``every sign-off step passed`` in 48 minutes (00:19 to 01:07 UTC): ``SIGNOFF PASS fbc_tile:
28 passed``, ``SIGNOFF PASS fbc_top: 30 passed`` (the record check against the p20 figures), the checks of
the third and fourth phases, and ``VIEW PASS`` on all eight views. A build of ``a348c8b`` from an empty folder
was not run.

The APB inputs' hold under the stand-alone SDC
----------------------------------------------

On p20, ``make check-views`` read the flat hold slack of nine APB inputs as negative at FF, down to -30.5 ps
on ``apb_penable`` (``apb_psel`` -9.6 ps at SS), and the top's functional views agreed with it within
4.2 ps. Sign-off's functional hold is +11.8 ps. The check's figure, and with it the views' agreement, was
the wrong one. The layout meets hold at these ports with a wide margin.

The functional SDC defines ``pclk`` a second time as a generated clock at the output of the test clock mux
(``_33779_``, an AO21x1), and ``scripts/handoff_sdc.tcl`` wrote the APB ports' delays against that
generated clock, with ``A`` counted from the mux (-min 95.97 ps at FF). Read as written, with the
generated clock, the timer adds the clock's arrival at the mux (110.43 ps early at FF) to every such delay
and credits the reconvergence on the path from the pin to the mux, which the launch and the capture then
share (14.83 ps). The views have no pin for the generated clock, so the check deletes it and times
``pclk`` from its pin, as a chip's timer reading the views with this SDC must. The same numbers then count
from the pin, and each APB input's hold loses the late arrival at the mux, 125.25 ps at FF and 189.97 ps at
SS. The outputs' hold gained the early arrival (110.4 and 166.6 ps) in the same way, where it was
optimistic.

We timed the routed top flat (the top's and the tile's final netlists and SPEF, as ``view_check.tcl``
reads them, ``sta -threads 3``) with the SDC of p20's hand-off read three ways: as delivered, with its
generated clock; as ``view_check.tcl`` rewrites it; and with the functional SDC that sign-off reads. The
worst path, ``apb_penable`` into ``fbc_apb_slave_79_reg_3`` at FF, as delivered:

.. code-block:: text

     0.00    0.00   clock pclk (rise edge)
   110.43  110.43   clock network delay (propagated)
    95.97  206.40 ^ input external delay
    12.40  218.79 ^ apb_penable (in)
    12.80  231.60 ^ input12/Y (BUFx3_ASAP7_75t_L)
   ...
     0.25  341.80 v fbc_apb_slave_79_reg_3/D (SDFHx1_ASAP7_75t_L)
           341.80   data arrival time

    17.41   17.41 ^ pclk (in)
    17.96  105.18 ^ wire10089/Y (BUFx10_ASAP7_75t_SL)
    14.27  125.25 ^ _33779_/Y (AO21x1_ASAP7_75t_L)
   ...
     3.08  247.99 ^ fbc_apb_slave_79_reg_3/CLK (SDFHx1_ASAP7_75t_L)
     8.00  255.99   clock uncertainty
   -14.83  241.16   clock reconvergence pessimism
     5.88  247.04   library hold time
            94.76   slack (MET)

The data takes 135.4 ps from the input delay to the flop, the BUFx2 of the SDC included, through three
buffers from the pin on the east edge to the register block and four gates of the APB decode. The clock
passes the SDC's BUFx2, four repeaters to the mux and five tree buffers. As the check rewrote the SDC, the
same path starts at 0 ps (``clock network delay (propagated)`` 0.00, ``input external delay`` 95.97), gets
no reconvergence credit, and ends at -30.49 ps. The functional SDC with ``at_mean_arrival`` gives +94.77 ps,
equal to the delivered SDC's reading within 0.01 ps on every APB input at SS and FF and every APB
output at FF. Sign-off's own report lists each
endpoint's worst path only, and its worst into ``fbc_apb_slave_79_reg_3/D`` at FF is +62.5 ps from
``apb_released_reg``, so the port's path there is no worse.

The fix (``62e0e39``) is in the stand-alone SDC, since the chip reads it with the views. The ports of a
generated clock are now given against the clock of its source port (``pclk_pin``), with ``A`` counted from
that pin like ``clk``'s: -min 206.40 ps and -max 234.56 ps at FF, 326.49 and 372.78 ps at SS, 249.52 and
284.31 ps at TT. Read with the generated clock or without it, the delays then count from the same point.
``view_check.tcl`` now stops on a port delay written against a generated clock that it deletes. Read with
its generated clock, the new SDC gives ``apb_penable`` +79.94 ps at FF, equal to the check's flat figure,
and no path runs between ``pclk_pin`` and ``clk``, whose crossing exceptions name ``pclk`` only.

.. list-table:: APB inputs' hold at SS, p20 (ps): the views and flat timing in ``make check-views`` with the delivered and the new SDC, and flat timing with the functional SDC
   :header-rows: 1

   * - input
     - view, delivered
     - flat, delivered
     - view, new
     - flat, new
     - flat, functional SDC
   * - ``apb_psel``
     - -12.8
     - -9.6
     - 153.8
     - 157.1
     - 180.4
   * - ``apb_penable``
     - 1.6
     - 4.2
     - 168.2
     - 170.8
     - 194.2
   * - ``apb_pwrite``
     - 23.2
     - 26.2
     - 189.8
     - 192.8
     - 216.2
   * - ``apb_paddr[8]``
     - 23.9
     - 26.6
     - 190.5
     - 193.2
     - 216.5
   * - ``apb_paddr[7]``
     - 26.3
     - 29.0
     - 193.0
     - 195.6
     - 218.9
   * - ``apb_paddr[6]``
     - 26.5
     - 29.2
     - 193.1
     - 195.8
     - 219.2
   * - ``apb_paddr[9]``
     - 28.8
     - 31.7
     - 195.4
     - 198.3
     - 221.6
   * - ``apb_paddr[10]``
     - 36.9
     - 39.5
     - 203.5
     - 206.1
     - 229.5
   * - ``apb_paddr[11]``
     - 38.6
     - 41.2
     - 205.2
     - 207.8
     - 231.2

.. list-table:: APB inputs' hold at FF, p20 (ps), as above
   :header-rows: 1

   * - input
     - view, delivered
     - flat, delivered
     - view, new
     - flat, new
     - flat, functional SDC
   * - ``apb_penable``
     - -34.7
     - -30.5
     - 75.8
     - 79.9
     - 94.8
   * - ``apb_psel``
     - -33.1
     - -29.3
     - 77.3
     - 81.1
     - 96.0
   * - ``apb_paddr[8]``
     - -16.6
     - -12.8
     - 93.8
     - 97.7
     - 112.5
   * - ``apb_paddr[7]``
     - -15.1
     - -11.2
     - 95.3
     - 99.2
     - 114.0
   * - ``apb_paddr[6]``
     - -15.0
     - -11.1
     - 95.4
     - 99.4
     - 114.2
   * - ``apb_paddr[9]``
     - -14.1
     - -9.9
     - 96.3
     - 100.5
     - 115.3
   * - ``apb_pwrite``
     - -11.6
     - -7.7
     - 98.8
     - 102.7
     - 117.5
   * - ``apb_paddr[10]``
     - -7.7
     - -3.9
     - 102.7
     - 106.5
     - 121.3
   * - ``apb_paddr[11]``
     - -7.0
     - -3.1
     - 103.5
     - 107.3
     - 122.2

The views still agree with flat timing (view less flat -2.6 to -4.2 ps on these inputs), and both checks
pass with the ranges of p20: hold -4.9 to +3.6 ps at SS and -9.0 to +3.0 ps at FF. With the new SDC, flat
timing stays below the functional SDC's reading by exactly the reconvergence credit on the path from the
pin to the mux, 23.3 to 23.4 ps at SS and 14.8 to 14.9 ps at FF, on setup as on hold. We leave that credit
out on purpose: a chip's launching register is not clocked through the macro's mux. The APB outputs now
equal the functional SDC's reading within 0.01 ps. Against the functional SDC, then, the views are
pessimistic by 26.0 to 26.6 ps at SS, just past the check's 25 ps bar, and by 18.6 to 19.0 ps at FF. The
check itself compares only the views with flat timing under the stand-alone SDC.

The runs were made in a copy of p20's build folder with a checkout at ``62e0e39``. Its tracked files were
given a date older than the build's files, so that rules on file dates (the VIA12 step, the tile's views)
did not start, and all 22 stage stamps were compared first and found equal. ``make handoff-sdc`` wrote
all twelve files again. Only the top's three functional files changed outside their header comment, in
the delays of ``pclk``'s ports (``presetn`` included). ``make check-view-fbc_top_func_ff`` and
``check-view-fbc_top_func_ss`` then gave ``VIEW PASS`` with ``TRACE_PORTS="apb_penable apb_psel"``. No
stage ran.

Not run: the other six view checks, whose SDCs differ only in the header; ``make check-views`` as one
target; ``make handoff``, so the release's hand-off folder still holds the old SDC; and sign-off, which
reads the functional SDC and is unchanged. In the same sessions, every ``clk`` port also differs from the
functional SDC's reading, by 6.48 ps on hold at FF (the stand-alone SDC's inputs pessimistic and its
outputs optimistic) and 11.22 ps on setup (the other way round), both before and after the fix. It was not
traced. The worst output's hold at FF is +23.8 ps with the stand-alone SDC and +17.3 ps with the functional
one (``smp_data[58]``), so no miss hides behind it, and it is listed in the README.
