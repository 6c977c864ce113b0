Integration notes
=================

The macro is one instance per render output slice. It sits in an 8:1 strip of 829.44 x 103.68 um between its
two neighbours, with the render back-end on the north long edge, the fabric to the L2 slice on the south long
edge and the APB bus on the east edge. This page gives what a chip team needs to place, connect, clock and
power it.

Every figure names the run that made it and the file it was read from. Release 1.0 is run p18 with tile
t13; release 1.0.1 is run p20 with tile t14, whose timing views this page describes (README, "Release
1.0.1"). Run p20 is run p19's build folder with the VIA12 step's fix: it reran only the top's VIA12, names,
final and GDS steps and the views, and one via's pad differs, so a figure of p19 below also holds for p20
where it was read again (the sign-off figures, the hand-off SDC's ``A`` and the skew check's range are
equal). The tile is the same in all of them (t14 repeats t10 with every recorded figure equal). A figure
names p18, p19 or p20. When the top's final database is replaced, each figure is read again from the file and
field named next to it. ``report.json`` below means ``build/signoff/fbc_top/report.json`` for the top and
``build/signoff/fbc_tile/report.json`` for the tile, and a field named ``figures.X`` is read from it.

Pins
----

``doc/pins_fbc_top.csv`` and ``doc/pins_fbc_tile.csv`` list every signal pin with its direction, edge,
layer and center, and each supply net with its layers and extent. Both are written by ``make pin-tables``
(``scripts/pin_table.py``) from the final databases, the top's from run p18 and the tile's from run t13. The
table below groups the top's pins. North pins are centred at y = 103.638 um, south pins at y = 0.042 um and
east pins at x = 829.405 um.

.. list-table:: Pins of ``fbc_top`` (run p18, ``doc/pins_fbc_top.csv``)
   :header-rows: 1

   * - pins
     - count
     - edge
     - layer
     - span (um)
   * - ``pix_*``
     - 131
     - north
     - M5
     - x = 307.164 to 412.332
   * - ``smp_*``
     - 131
     - north
     - M5
     - x = 417.132 to 522.252
   * - ``enc_axi_*``
     - 206
     - south
     - M5
     - x = 307.020 to 412.476
   * - ``rst_n``, ``clk``
     - 2
     - south
     - M5
     - x = 413.724 and 415.740
   * - ``dec_axi_*``
     - 188
     - south
     - M5
     - x = 416.988 to 522.396
   * - ``apb_*``
     - 81
     - east
     - M6
     - y = 33.488 to 100.176
   * - ``pclk``, ``presetn``
     - 2
     - east
     - M6
     - y = 32.656 and 31.824
   * - ``test_mode``
     - 1
     - east
     - M6
     - y = 30.160
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 33
     - east
     - M6
     - y = 3.472 to 30.992
   * - ``VDD``
     - 114 shapes
     - whole strip
     - M9
     - x = 8.680 to 824.280, y = 1.071 to 102.609
   * - ``VSS``
     - 115 shapes
     - whole strip
     - M9
     - x = 5.080 to 827.880, y = 1.071 to 102.609

Inside the macro, signals are routed on M2 to M7 and no signal wire is on M8 or M9 (run p18,
``figures.wire_length_M1_um`` to ``figures.wire_length_M9_um``). The tile has
its 306 signal pins on M4 along its east edge at x = 63.816 um, the results at y = 6.684 to 50.460 um, the
controls and ``clk`` in between and the broadcast row and tag at y = 54.204 to 94.524 um
(``doc/pins_fbc_tile.csv``). Its supply pins are its M5 straps. The chip connects only to the top.

Clocks
------

``clk`` (943 ps) enters at the south center and ``pclk`` (5 ns) on the east edge. The two are asynchronous.
Inside the macro only request and acknowledge bits and the APB reset cross between them, through two-flop
synchronizers, and data crosses only while a handshake holds it still, so the clocks need no fixed phase. One
relation is needed: after an APB reset the status push starts again cleanly only while ``clk`` runs at least
three times as fast as ``pclk`` (5.3 times at the specified periods), because the core side clears its
request on the APB reset without waiting for an answer. In scan shift
``pclk`` is replaced by ``clk`` inside the macro and is not used.

Both clocks have their trees inside the macro. The table gives the insertion delay from each clock pin to the
registers, on extracted parasitics with the 5% derates. The mean is sign-off's
``figures.clock_arrival_<clock>_<mode>_<corner>_ns``. The range is taken over the ``sink`` rows of
``build/signoff/fbc_top/timing/<mode>/<corner>/sta.tsv``, each of which is a register's arrival midway between
early and late. ``pclk`` passes the test clock mux first, which it leaves 178.3 ps after the pin at SS (the
``origin`` row of the same file).

.. list-table:: Insertion delay of the top's own registers (run p19)
   :header-rows: 1

   * - clock, mode
     - registers
     - SS mean (range), ps
     - TT mean (range), ps
     - FF mean (range), ps
   * - ``clk``, ``func``
     - 7,041
     - 548.4 (519.1 to 580.8)
     - 402.4 (377.5 to 432.2)
     - 319.2 (296.5 to 346.9)
   * - ``pclk``, ``func``
     - 439
     - 349.6 (333.3 to 384.5)
     - 266.9 (255.0 to 298.9)
     - 220.5 (211.0 to 250.5)
   * - ``clk``, ``shift``
     - 7,480
     - 551.0 (519.1 to 627.5)
     - 403.9 (377.5 to 460.2)
     - 320.0 (296.5 to 363.0)

In shift mode the register block runs on ``clk`` through the test clock mux, which gives the late end of that
range. Across the top and all eight tiles, ``clk`` reaches its 33,993 register and SRAM clock pins at 519.1 to
580.8 ps at SS and 296.5 to 354.3 ps at FF, a skew of 61.7 ps and 57.9 ps against the specification's 100 ps
(``make check-skew`` on run p19 with tile t14, ``build/checks/clock_skew_SS.log`` and ``_FF.log``, line
``all``). The registers behind the ports lie within 34.9 ps of the mean at SS (``checks.clocks``, item
``port_skew``, of the top's ``report.json``).

The chip's tree must bring ``clk`` and ``pclk`` to their pins, and treat each pin as a sink whose own
insertion is the mean above. The port budgets below count from that mean, so they hold as stated when the
chip clocks the partner registers of a port the mean insertion later than the macro's pin, for example 548.4 ps
later for ``clk`` at SS. Any difference from that moves into the budget one for one. Each clock pin is timed
with a BUFx2 as its driver, like every other input. The timing views carry each clock pin's tree as
``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest and latest arrival at the registers and
SRAMs behind the pin (tiles' included) at a 30 ps clock edge, which a chip's tree builder can balance
against:

.. list-table:: Clock tree paths in the functional views, rising edge (``min`` / ``max``, ps)
   :header-rows: 1

   * - pin
     - SS
     - TT
     - FF
   * - ``fbc_top`` ``clk`` (p19)
     - 489.7 / 551.3
     - 357.2 / 415.5
     - 281.4 / 339.3
   * - ``fbc_top`` ``pclk`` (p19)
     - 303.9 / 355.0
     - 234.0 / 277.9
     - 194.7 / 234.2
   * - ``fbc_tile`` ``clk`` (t14)
     - 171.2 / 204.9
     - 127.7 / 158.1
     - 102.5 / 131.3

The top's figures are given at the edge that the SDC's BUFx2 gives the pin (71.1 ps on ``clk`` at SS) and
count from where the clock reaches the cells on the pin's net, so they leave out the driver's own delay: the
insertion table above counts from the clock's source through that BUFx2, 29.4 ps more at SS (519.1 against
489.7 ps for ``clk``'s earliest register). The tile's are given at a 30 ps edge. ``make check-views`` holds
them, with the driver's delay added back, within 1.3 ps (``clk``) and 3.3 ps (``pclk``) of the flat arrival
range at SS and FF.

Port timing
-----------

The budgets below are the delays outside the macro, counted from the mean clock arrival at the port registers.
Outputs come from flops, and valid and data inputs go straight into flops. The ready inputs drive their output
register's enable and FIFO pop in the same cycle, so they are the tightest inputs. Every input is timed with a
BUFx2 as its driver and every output with a 5 fF load. Hold is checked with a minimum outside delay of zero.

.. list-table:: Outside delay of each interface (``flow/sdc/fbc_top.func.sdc`` and ``.shift.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``pix_*``
     - ``clk``
     - 380 ps in and out
     - not timed
   * - ``smp_*``
     - ``clk``
     - 380 ps in and out
     - not timed
   * - ``enc_axi_*``
     - ``clk``
     - 470 ps in and out
     - not timed
   * - ``dec_axi_*``
     - ``clk``
     - 470 ps in and out
     - not timed
   * - ``apb_*``
     - ``pclk``
     - 2.5 ns (50% of ``pclk``) in and out
     - not timed
   * - ``scan_in``
     - ``clk``
     - 100 ps
     - 5 ns
   * - ``scan_out``
     - ``clk``
     - 470 ps
     - 5 ns
   * - ``rst_n``, ``presetn``
     - own clock
     - 0 ps, then at most one period through the synchronizer's clear to every register of the domain
     - 0 ps, then at most 10 ns
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

``scan_en`` and ``test_mode`` are set by case analysis in each mode, so no run has timed a change of either.

The chip gets these budgets as plain numbers in the hand-off SDC (below). There each budget is moved from the
mean arrival to the clock pin. An input delay is the budget plus ``A`` and an output delay the budget minus
``A``, where ``A`` is the clock's arrival at the register nearest the mean, counted from the clock pin, the
late one for ``-max`` and the early one for ``-min``. At SS on p19, for example, ``pix_data`` gets ``-max``
965.03 ps and ``-min`` 511.80 ps, and ``smp_data`` gets ``-max`` -205.03 ps and ``-min`` -511.80 ps.

The functional SDC defines ``pclk`` again as a generated clock at the test clock mux, which the views have no
pin for. The APB ports' delays are therefore given against ``pclk_pin``, the clock of the ``pclk`` pin, and
read the same with or without that generated clock. At SS the APB inputs get ``-max`` 2872.78 ps and
``-min`` 326.49 ps.

.. list-table:: ``A`` in the hand-off SDC of run p20 (header of each ``fbc_top.<mode>.<corner>.sdc``)
   :header-rows: 1

   * - clock, mode
     - SS late, early (ps)
     - TT late, early (ps)
     - FF late, early (ps)
   * - ``clk``, ``func``
     - 585.03, 511.80
     - 428.77, 376.07
     - 339.90, 298.43
   * - ``pclk_pin``, ``func``
     - 372.78, 326.49
     - 284.31, 249.52
     - 234.56, 206.40
   * - ``clk``, ``shift``
     - 587.84, 514.20
     - 430.40, 377.47
     - 339.84, 300.12

The SDC files delivered with release 1.0.1 give the APB ports' delays against the generated clock ``pclk``
instead, with ``A`` counted from the mux (182.81 and 159.88 ps at SS, 136.04 and 119.03 ps at TT, 109.31 and
95.97 ps at FF). They are right only where that generated clock exists. Read with the views, they put every
APB input's hold 189.97 ps too low at SS and 125.25 ps at FF, and every APB output's hold 166.6 and 110.4 ps
too high. The files written by ``make handoff-sdc`` from ``62e0e39`` on replace them.

On p18 ``clk``'s ``A`` in the functional mode was 558.59 and 490.16 ps at SS: every budget moves with its
build, so the SDC of the build that is handed over is the one to use.

The tile's own budgets are derived in :doc:`implementation` ("Tile port budgets"). In its hand-off SDC of run
t14 (and t13), ``A`` is 211.50 and 179.64 ps at SS, 156.15 and 133.11 ps at TT, and 124.27 and 107.04 ps at FF, in both
modes.

Power
-----

The macro's supply pins are its M9 straps, VDD and VSS in turn over the whole strip (the pin table above, and
the grid in :doc:`implementation`, "Power grid"). The bumps or straps of the chip must land on them. The
specification's static drop of 3% is shared out as 2.25% for the top and 0.75% inside a tile, since the two
drops add. Both analyses take ideal supplies at their source points, so the drop in the chip's own grid comes
on top of the figures below.

The top's analysis feeds each rail at points on the M9 straps under bumps 50 um apart, in two rows at
y = 25.9 and 77.8 um. That is 34 points for VDD (x = 9.68 to 808.88 um) and 32 for VSS (x = 27.68 to
783.68 um), listed under ``[power]`` in ``signoff/fbc_top.toml`` and written by
``scripts/top_power_sources.py``. The tile's analysis feeds each rail at 221 points, where the top's via
stacks land on its M5 straps (``signoff/fbc_tile.toml``, written by ``scripts/tile_power_sources.py``).

The current comes from the sustained workload (``test=workload``, seed 1, functional mode, TT).

.. list-table:: Static drop (``checks.ir`` of each ``report.json``)
   :header-rows: 1

   * - level, run
     - power on the workload
     - current on each rail at 0.7 V
     - VDD drop
     - VSS drop
     - limit
   * - ``fbc_top``, p18
     - 159.0 mW, of which 138.1 mW in the tiles and SRAMs
     - 227 mA
     - 2.12% (14.8 mV)
     - 1.78% (12.5 mV)
     - 2.25%
   * - ``fbc_top``, p19
     - 159.1 mW, of which 138.1 mW in the tiles and SRAMs
     - 227 mA
     - 1.94% (13.6 mV)
     - 2.02% (14.1 mV)
     - 2.25%
   * - ``fbc_tile``, t13
     - 11.26 mW
     - 16.1 mA
     - 0.366% (2.56 mV)
     - 0.39% (2.73 mV)
     - 0.75%

The power is ``figures.power_mw`` and ``figures.macro_power_mw``, the current is that power over the 0.7 V in
the ``IR report`` of ``build/signoff/<level>/ir/VDD.log``, and the top counts each tile at the 11.26 mW of the
tile's own run. Summed over the two levels the worst drop is 0.39% + 2.12% = 2.51% against 3% (``make
check-targets`` on run p18 with tile t13). Both worst points of the top are SRAM clock leaves
(``clk_sram_0`` and ``clk_sram_1``).

Scan
----

The macro has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chain ``i`` runs through one sixteenth of
the top's scan flops and then through chain ``i mod 2`` of tile ``i div 2``. Every flop except the four of the
two reset synchronizers, which clear asynchronously and are on no chain, is an SDFHx1. Its only output is QN,
so data inverts at every stage. Clock gates take ``scan_en`` on their test enable. To shift, both ``scan_en``
and ``test_mode`` are 1, and ``clk`` runs at 100 MHz. ``rst_n`` and ``presetn`` are held high during shift and
capture.

``make check-scan`` on runs p22 and p23 with tile t15 shifted every chain (``runs/release_1_2.rst``), with the same figures on both. Chains 0 to 14
hold 2,152 flops and chain 15 holds 2,151, 34,431 in all, and 1,684 of each chain are in its tile. Chain 15
has an odd number of stages, so its data comes out inverted.

Only the functional and shift modes are constrained. A capture with ``test_mode`` = 1 and ``scan_en`` = 0 has
no mode of its own and has not been timed. Note that in OpenSTA with the kit's Liberty, a clock gate whose
``SE`` pin is held at 1 passes no clock edge, so a shift-mode analysis in that tool finds the gated registers
without a clock. ``scripts/flat_timing.tcl`` and ``scripts/handoff_sdc.tcl`` hold the scan flops' ``SE`` pins
instead of the ``scan_en`` port for that reason.

Estimates from the SRAM model
-----------------------------

The SRAMs are the kit's ``fakeram_256x64``, whose Liberty is typical only. These figures rest on it and are
estimates:

- the timing of paths into and out of the SRAMs at SS and FF, which uses the typical view with 10% derate at
  every corner
- the top's power and current, which count each SRAM at its Liberty power plus 3 mW, as the specification
  asks
- the top's static drop, which follows from that current

Hand-off views
--------------

``make handoff`` writes into ``build/handoff/`` for each level: the GDS, the LEF, the scan-inserted netlist,
the SPEF, the stand-alone SDC of each mode and corner, and the timing views of each mode and corner.

The SDC is written by ``make handoff-sdc`` (``scripts/handoff_sdc.tcl``), one file for each level, mode and
corner, such as ``build/handoff/fbc_top/fbc_top.func.ss.sdc``. It reads no file of the flow or of an installed
tool, and its port delays are plain numbers against the clock, which is why there is one file for each corner.
Each file's header names the database, its SPEF and their SHA-256, and lists the reference register and ``A``
of each clock. The numbers hold only with the macro's own tree and parasitics, so the SDC propagates the
clocks. All twelve files have been written from run p19's top and run t14's tile, and the reference register
in each is the one that sign-off's timing of the same mode and corner used. They were written again from
run p20 with the APB ports against ``pclk_pin`` (Port timing, above), which changed only the top's three
functional files outside their header.

Timing views
~~~~~~~~~~~~

Each level has a late and an early view of each mode at SS, TT and FF, such as ``fbc_top_func_ss.lib`` and
``fbc_top_func_ss_early.lib``. A chip reads the pair of a corner, the late view for the late analysis and the
early view for the early one (in OpenSTA ``read_liberty -max fbc_top_func_ss.lib`` and ``read_liberty -min
fbc_top_func_ss_early.lib``). The two differ in their clock-to-output delays: this timer's early
analysis runs faster than its late one inside the macro even with no derate, and one delay can't serve
both. The top's early views also give each input's hold without the wire from its pin to the first cell
(below). A tool that takes one view a corner should take the late one where setup is checked and the early
one where hold is; the top's own sign-off does so (late at SS and TT, early at FF).

- The chip's functional mode reads the ``func`` views, with ``scan_en`` and ``test_mode`` held at 0.
- The chip's scan shift reads the ``shift`` views, with both held at 1 and ``pclk`` unused: they time
  ``scan_in`` into the chains and ``scan_out`` from them against ``clk``, and the register block on ``clk``
  through the test clock mux.
- A capture with ``test_mode`` at 1 and ``scan_en`` at 0 has no view, as it has no mode in the macro's
  constraints (Scan, above).

The views are measured on the routed design (``flow/common/characterize.tcl``, ``flow/common/liberty_view.py``;
``runs/timing_views.rst``), the top flat with each tile as its netlist and parasitics:

- each data input's setup and hold against its clock pin are tables over the data pin's edge (5 to 320 ps)
  and the clock pin's edge (5 to 80 ps), measured with the macro's own 5% derates and no uncertainty, so
  the chip adds its uncertainty and no derate of the macro's checks;
- each clock-to-output delay is a table over the clock pin's edge and the output load, without derates, so
  the chip's derates apply to it as to a cell;
- ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin are the earliest and latest arrival
  at the registers and SRAMs behind it, at a 30 ps clock edge (single numbers: with ideal clocks OpenSTA
  takes them off the clock-to-output delay at the slew of the unbuilt clock net, which a table would turn
  into nonsense before the chip's tree is built);
- every input carries the kit's 320 ps ``max_transition``, and no port that a mode holds constant has an
  arc in that mode's views;
- in the top's early views, each input's hold constraint leaves out the wire from the pin to the first cell
  on its worst hold path. A pin has one lumped capacitance, which the chip's timer charges through its
  driver, wire included, so a constraint measured from the pin would count the wire's delay twice. The APB
  pins lie about 70 um from their buffers, over tile E3, and their wires take up to 15.2 ps at SS and 15.3 ps at FF (``apb_paddr[4]``; half of the inputs take under 0.1 ps, run p20). A driver
  into the lumped capacitance is never later than at the wire's far end, so the early view errs on the safe
  side for any driver; the late view keeps the wire and errs on the safe side for setup.

``make check-views`` (``scripts/view_check.tcl``) times each view of both levels and both modes at SS and FF
as the only cell of a wrapper, against the routed design flat, with the same stand-alone SDC: every port's
worst setup and hold slack, and each clock pin's tree paths against the arrival range behind it. The bars
are 5 ps optimistic and 25 ps pessimistic on a slack and 5 ps on a tree path. On run p20 with tile t14:

.. list-table:: Views against flat timing, view less flat (``make check-views``, run p20 with tile t14)
   :header-rows: 1

   * - view
     - setup, ps
     - hold, ps
     - tree paths, ps
     - verdict
   * - ``fbc_tile``, ``func`` and ``shift``, SS
     - -0.5 to +1.7
     - -0.3 to +1.6
     - +2.1
     - pass
   * - ``fbc_tile``, ``func`` and ``shift``, FF
     - -0.1 to +1.3
     - -0.8 to +0.6
     - +3.9
     - pass
   * - ``fbc_top``, ``func``, SS
     - -9.1 to +4.1
     - -4.9 to +3.6
     - -1.1 (``clk``), -3.0 (``pclk``)
     - pass
   * - ``fbc_top``, ``func``, FF
     - -7.3 to +3.5
     - -9.0 to +3.0
     - -1.3, -3.3
     - pass
   * - ``fbc_top``, ``shift``, SS
     - -1.0 to +3.4
     - -4.0 to +2.4
     - -1.1
     - pass
   * - ``fbc_top``, ``shift``, FF
     - -1.5 to +2.7
     - -4.9 to +1.7
     - -1.3
     - pass

On run p19, before the early views left out the pin's wire, ``apb_paddr[2]`` and ``[4]`` were 9.5 and
10.3 ps optimistic on hold at SS and 6.6 and 6.3 ps at FF; on p20 they are 4.4 and 4.8 ps pessimistic at SS
and 7.5 and 9.0 ps at FF (``runs/timing_views.rst``). The views written as release 1.0 wrote them fail the
same check by up to 503 ps (``make check-views-writer``, run p19).

With release 1.0.1's delivered SDC this check read the hold of nine APB inputs as negative at FF, down to
-30.5 ps on ``apb_penable``, with the views in agreement. That came from the SDC's ``pclk`` delays, which
counted from the test clock mux (Port timing, above). With the SDC written again on run p20 the two
functional checks pass with the same ranges, and the worst APB input's hold is +79.9 ps flat and +75.8 ps in
the view at FF (``apb_penable``), and +157.1 and +153.8 ps at SS (``apb_psel``). The functional SDC reads the
same inputs 14.8 ps higher at FF and 23.4 ps higher at SS (``apb_penable`` +94.8 ps), because it credits the
reconvergence on the path from the pin to the mux, which a chip's launching register does not share. The
hand-off SDC leaves that credit out (``runs/timing_views.rst``, "The APB inputs' hold under the stand-alone
SDC").

``make check-boundary`` (``scripts/boundary_check.tcl``) times the tile's functional views inside the top
against the flat design on the paths across the tiles' ports, with the top's SDC and each tile's own edges:
on runs p19 and p20 it is -0.3 to +2.0 ps on setup and -0.8 to +1.2 ps on hold at SS, and -0.1 to +1.4 ps and
-0.7 to +0.4 ps at FF, over the broadcast, ``stall``, ``rst`` and results of every tile. With release 1.0's
tile view on the same database it is +4.3 to +45.1 ps on setup at SS and fails on 51 paths.

Input edges
~~~~~~~~~~~

The tables run to the kit's 320 ps on a data pin and to 80 ps on a clock pin; a slower clock edge is read by
the chip's timer beyond the table. Every input of the top meets a buffer first (``checks.electrical``, item
``port_buffers``), and the views carry the kit's 320 ps on every input as ``max_transition``, which a chip
must keep. Inside the macro the ECO stage holds the tiles' pins to that limit, and flat timing counts no
pin over it at SS or FF (``make check-flat-timing``, lines ``max_slew``).

Release
-------

``v1.0`` is commit ``acdd396``. Its release build, run p18 with tile t13, built both levels from an empty
build folder; ``make signoff`` from a clean checkout of ``acdd396`` passed every step on it, then
``signoff run --release`` passed on both levels and ``make handoff`` wrote the views (README, "Release 1.0";
``runs/top_closure.rst``, "Run p18: the release build"). Its timing views are those that this page's "Timing
views" replaces: written by the timer's writer, scalar, in the functional mode only, and with the top's clock
tree paths wrong (``runs/timing_views.rst``).

Release 1.0.1 (``a348c8b``) carries the timing views described above. Its build, run p20 with tile t14,
passes sign-off at both levels with ``--release``, every own check and every view check, and ``make
handoff`` wrote its views into ``build/handoff/`` (README, "Release 1.0.1").

Release 1.2 carries release 1.1's write-one-to-clear ``STATUS`` bits (a write there no longer ends with
``pslverr``, and a cleared bit reads 0 within 80 ``pclk`` cycles), a core reset that takes effect at the first
``clk`` edge after ``rst_n`` falls, and a status push that a core reset no longer cuts short
(``doc/interface.rst``, "Resets"). The tile is unchanged. For the chip, ``rst_n`` and ``presetn`` now clear
their synchronizers asynchronously, are held high in test, and ``clk`` must run while either is low. The
top is laid out again from synthesis, so its views, netlist, SPEF and GDS change,
while its ports are release 1.0.1's. Release 1.2.1 is release 1.2 with ``rst_n`` and ``presetn`` timed from the
pin, each to one period of its clock, and it is the one to integrate. Its top (run p23 with tile t15) passes
sign-off with ``--release`` at both levels, every own check and all eight view checks, and ``make handoff``
wrote its files (README, "Release 1.2.1"). In its stand-alone SDC ``presetn`` is given against ``pclk_pin``.
The tables above are release 1.0.1's. Release 1.1, an ECO on release 1.0.1's routed
top, was never signed off and is superseded.
