Release 1.1: the STATUS clears as an ECO
=========================================

This record describes the tree at ``cbde134``, where these scripts run. Release 1.2 carries the same change in
``rtl/`` and ``tb/`` and is laid out from synthesis (:doc:`release_1_2`), so the ECO is outside the build and
CI from then on.

Release 1.1 makes ``STATUS`` bits 2:0 write-one-to-clear (``doc/interface.rst``, "Clearing the error bits").
The RTL and bench change is ``eco/status_clear_rtl.patch`` and ``eco/status_clear_tb.patch``, which make
applies to a copy in ``build/eco/src``. ``rtl/`` and ``tb/`` stay as released, so ``make signoff`` still
builds release 1.0.1's databases first. The ECO then runs as a scripted stage on the top's final database
(``flow/eco.mk``, ``make top-eco``), in two steps.

``flow/top/eco_netlist.py`` works on the netlists only. It synthesizes nothing itself: make runs the
release's own ``flow/common/synth.tcl`` with the release's settings on the patched copy first.

#. Map the patched synthesis's register names back to the release's. Registers named after a wire keep their
   names. Registers that synthesis names after their module and source line (``fbc_config_pull_100_reg_12``)
   are grouped by module and line, the patched line taken back through the patch's hunks, and paired within a
   group by their neighbours, then by the shape of their cones, then by function (how often flipping each
   register of the group flips a bit's next state), and the last few of a group by the one pairing under
   which every next state agrees. The stage stops unless every release register matches exactly one.
#. Find the endpoints whose logic changed. Every input pin of a register or macro and every output port is
   simulated on 1,024 random words over the mapped leaves. The patched modules' registers, and those that read
   only them and the ports, are also compared over every value of up to 24 leaves, since random words miss a
   write to one address.
#. List the patched synthesis's cones of the changed endpoints and of the new registers, cut at registers,
   macros and ports, and write the patched netlist with the release's register names for the equivalence
   check (``build/fbc_top_eco/1_synth.v``).

``flow/top/eco_functional.py`` then edits release 1.0.1's final top (``build/fbc_top/7_final.odb``):

#. Copy the cells in, join their leaves to the start's nets (an input port's net through the buffer beside
   the pin), and connect the changed registers' inputs to them.
#. Place each new cell at the mean of the placed pins that it connects to.
#. Clock each new register from the leaf of its own clock and gate (in the patched synthesis) whose buffer
   stands nearest; the tree is not rebuilt. Its scan enable comes from the nearest register's.
#. Trace the sixteen chains from the scan outputs back to their tiles and stitch each new register into a
   chain now shortest, next to a register of its own clock where one passes, at the least added wire.
#. Time each new scan hop in the shift mode, a session a corner (``flow/top/shift_check.tcl``), and pad a hop
   under 15 ps with delay buffers in front of its scan input.
#. Remove the logic left without a load.
#. Repair slew, capacitance, hold and setup on the ECO's own nets, every other net held untouched, lock every
   start cell, legalize, route the changed nets again incrementally, fill, and route in detail.

The via, name, final and GDS steps are the release's own scripts.

Name map and changed logic
--------------------------

From ``build/fbc_top_eco/eco_netlist.rpt`` (release synthesis 34,631 cells, patched 34,677)::

  eco_netlist: 51 registers paired by function within their group
  eco_netlist: 7526 registers mapped in 12 rounds, 9 new: fbc_config_pull_150_reg_1009, fbc_config_pull_150_reg_146,
    fbc_config_pull_150_reg_147, fbc_config_pull_97_reg_1016, fbc_config_pull_97_reg_137, fbc_config_pull_97_reg_138,
    u_regs.u_config_pull.held_clear[0]_reg, u_regs.u_config_pull.held_clear[1]_reg, u_regs.u_config_pull.held_clear[2]_reg
  eco_netlist: 4 endpoints with changed logic: fbc_apb_slave_79_reg_3/D, fbc_event_counters_68_reg_422/D,
    fbc_event_counters_68_reg_423/D, fbc_event_counters_68_reg_424/D

1,021 registers were renamed back, ``request`` and ``acknowledge`` of the configuration pull among them
(``fbc_config_pull_115_reg_1015`` to ``fbc_config_pull_100_reg_12``, ``fbc_config_pull_62_reg_1018`` to
``fbc_config_pull_57_reg_1012``). The changed endpoints are the APB error response (``fbc_apb_slave_79_reg_3``)
and ``STATUS`` bits 2:0. The response register was found only by the comparison over every leaf value: random
words had passed it. 92 registers of the APB slave with more than 24 leaves were compared by random words only.
The nine new registers are the pending clears and the held copy on ``pclk`` and the clear pulse on ``clk``,
as the plan expects. The cones to copy hold 72 cells with those registers.

The stop was seen once on the real design. A patch that also ties ``held_start`` to 0 leaves the base and
count registers without a load, and the stage stopped::

  eco_netlist: 349 release registers match no patched register: fbc_apb_slave_99_reg_100, ...

``tests/test_eco_netlist.py`` (in CI) holds both cases on two small netlists: a patch that shifts the source
lines maps back, and one that drops a register stops.

First run
---------

The first run of the edit on run p20's final top routed clean (0 router markers) with 100 cells added and
177 nets routed again, but ``signoff run signoff/fbc_top_eco.toml`` found five faults:

- **Repair beyond the ECO.** ``repair_timing -hold`` with the release's 15 ps margin padded 18 endpoints of the
  start across the die (hold buffers at x = 150 to 762 um) that the flow read between 0 and 15 ps, although
  the release's own sign-off had them met. The repair now works on the ECO's own nets only: every other net is
  set do-not-touch for it.
- **Slew.** ``fail slew/func/SS: 5 pins over; worst fbc_apb_slave_79_reg_3/D 0.4014 ns (at most 0.32)``. The
  placement estimates read the new nets' edges low. ``repair_design`` now keeps a 25% slew margin.
- **Shift-mode hold on a hop between clocks.** ``fail hold/shift/SS: -0.088743 ns ...
  fbc_block_decoder_215_reg_1020/QN to u_regs.u_config_pull.held_clear[1]_reg/SI``. The eight shortest chains
  must each take one new register to stay within one flop, and only four of them pass an APB register, so one
  APB register has to follow a core register. Each new hop is now timed in the shift mode before routing and
  padded: the check read -89.3 ps at SS on that hop, within 0.6 ps of sign-off.
- **Clock edges.** ``fail slew/func/TT: 86.157 ps (at most 60), fbc_config_pull_97_reg_137/CLK``. The new
  registers took the leaf of their nearest register, whose buffer stood far off. They now take the leaf whose
  buffer stands nearest.
- **No fill.** ``fail wells: 11580 n-wells reach no tap (fill every row)``. ``filler_placement`` was given its
  masters as separate words and stopped with ``STA-0565``, and a Tcl error does not stop a Python session
  of OpenROAD by itself. Every Tcl command of the stage now runs under ``catch`` and stops the stage on an
  error.

Equivalence, RTL, crossings, bench, gate-level simulation, routing, IR and mutants passed on that first run.

Second run
----------

A first try of the second run stopped itself: it had been given an edit list written before the netlist step
left the new registers' clock, scan enable and scan input out of the cones, and three cells of the test clock
mux were copied in with nothing to drive. The stage now stops when a copied cell drives nothing, and make
writes the edit list from the committed step (``build/fbc_top_eco/edit.json``, 69 cells). Run e2 is the
second run with that list, on a copy of p20's final top, with the thread counts of the release stages
(8 for the edit, 12 for detailed routing)::

  69 cells copied in, 9 of them registers
  4 register inputs reconnected: fbc_apb_slave_79_reg_3/D, fbc_event_counters_68_reg_422/D, ...
  chains of 2151 to 2152 flops before, 2152 to 2153 after
  18 new scan hops timed in the shift mode, 10 under the margin
  6 cells removed without a load: _41248_ (AOI21x1_ASAP7_75t_L), ...
  repair limited to 151 nets of the ECO
  1 start cells kept their own size, the repair's would overlap: fbc_apb_slave_99_reg_133
  113 cells added, 0 resized, 6 removed, 169 nets to route again
  router markers 0
  registers 7480 before, 7489 after
  minutes: edit and repair 1.5, route 46.8

The shift-mode check padded the hop between clocks into ``held_clear[1]`` with 7 delay buffers (-89.3 ps
at SS, -49.4 ps at FF before) and nine other new hops with 1 to 6. Detailed routing reroutes the whole top
(1,121 markers after its first iteration, 0 after its fifth), which is most of the stage's time.

.. list-table:: Before and after (flow figures from ``7_final.rpt``)
   :header-rows: 1

   * - figure
     - release 1.0.1 (p20)
     - e1
     - e2
   * - setup WNS at SS
     - +18.8 ps
     - +12.7 ps
     - +18.8 ps
   * - hold WNS at FF
     - +11.8 ps
     - +11.0 ps
     - +11.9 ps
   * - cells
     - 47,429
     - 47,523
     - 47,536
   * - registers
     - 7,480
     - 7,489
     - 7,489
   * - cell area
     - 6,640 um2
     - 6,647 um2
     - 6,649 um2

Sign-off of run e2
------------------

``signoff run signoff/fbc_top_eco.toml -j 8 --out build/signoff/fbc_top_eco``::

  PASS  equiv        6 of 6 items passed, 86 s
  PASS  electrical   13 of 13 items passed, 95 s
  PASS  slack        36 of 36 items passed, 102 s
  PASS  crossings    8 of 8 items passed, 126 s
  PASS  frozen       7 of 7 items passed, 139 s
  FAIL  clocks       11 of 13 items passed, 433 s
          fail slew/func/TT: 61.143 ps (at most 60), fbc_config_pull_97_reg_137/CLK; 3 of 7489 pins over
  PASS  lvs          7 of 7 items passed, 502 s
  PASS  rtl          7 of 7 items passed, 1272 s
  PASS  mutants      2 of 2 items passed, 1744 s
  FAIL  drc          3 of 4 items passed, 2144 s
          fail rule/V1.M1.EN.1: 1 of 'Min. enclosure of V1 by M1 on at least two opposite sides : 5nm & 2nm' at (359.29, 14.93) in fbc_top
  FAIL  levels       0 of 1 items passed, 0 s
          fail fbc_tile: no run of its own has judged this GDS
  PASS  goals        5 of 5 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  figures: ... setup_slack_ns=0.019506 hold_slack_ns=0.011893 ... power_mw=68.996 ...
  SIGNOFF FAIL fbc_top_eco (not signed off): 27 passed; failed: drc, clocks, levels, record

Every failure stands in ``signoff/pending``:

- **Clock edge.** The three pending clears hang on one ``pclk`` leaf (``clknet_leaf_44_apb_clock``), and the
  repair sized two of them up to SDFHx4, whose clock pin loads the leaf more (61.1 ps against 60 at TT; 86.2 ps
  on the first run, before the nearest leaf was taken). Not run yet: keep the new registers at their
  synthesized size in the repair and give each its own leaf.
- **DRC.** The start holds two block vias that the release's VIA12 step made, ``VIA12_along_M1`` and
  ``VIA12_cut_M1`` (a pad the size of its cut, for the one via of release 1.0.1 that had no room to turn).
  The ECO's detailed route offered both to the router, and it placed ``VIA12_cut_M1`` on 160 new vias, where
  the missing M1 enclosure breaks V1.M1.EN.1; one of them fell in the 183 windows that the deck ran. The VIA12
  step then found no stock VIA12 to treat. Not run yet: hand the router the stock vias only and let the VIA12
  step treat the new ones as in the release.
- **Levels.** Run e2's folder held copies of p20's top and tile databases but not the tile's sign-off run. That
  run (``SIGNOFF PASS fbc_tile``, 28 passed, on the same GDS) now stands in the folder.
- **Record.** ``runs/signoff.csv`` has no figures of ``fbc_top_eco``; they are written with ``--record`` once
  the ECO passes.

Setup at SS moved from +17.7 ps (release 1.0.1) to +19.5 ps, functional hold at FF from +11.8 to +11.9 ps.
The reported power of 69.0 mW against release 1.0.1's 159.1 mW has the same cause as the ``levels`` failure:
with no run of the tile in the folder, sign-off counted each tile at what its Liberty view states (macros
48.0 mW against 138.1 mW), while the top's own cells read as before (internal 36.8 mW, switching 7.1 mW,
leakage 1.1 mW, clock 7.7 mW in both).

Own checks on run e2
--------------------

``make eco-checks-final``: ``SCAN PASS`` with 34,433 flops on 16 chains of 2,152 to 2,153 (the tile's two
chains of 1,684 as released), ``RESETX PASS`` on the patched RTL and on the ECO netlist (3,379 samples of the
control outputs, 0 unknown), every floorplan item passes at both levels, and the stand-alone SDC is written
into ``build/handoff_eco/``. The ECO top's LEF equals release 1.0.1's, and its Liberty views have the same
775 pins and the same arcs by related pin (``make top-eco-views``).

``make eco-checks-signoff`` (on sign-off's export of run e2)::

  func SS: setup WNS 10.5 ps TNS 0.0 ps;hold WNS 21.1 ps TNS 0.0 ps;max_slew 0 pins over the limit;...;FLAT PASS
  func FF: setup WNS 198.3 ps TNS 0.0 ps;hold WNS 10.4 ps TNS 0.0 ps;...;FLAT PASS
  shift SS: setup WNS 4341.9 ps TNS 0.0 ps;hold WNS 18.8 ps TNS 0.0 ps;...;FLAT PASS
  shift FF: setup WNS 4557.0 ps TNS 0.0 ps;hold WNS 10.4 ps TNS 0.0 ps;...;FLAT PASS
  SS: all 33996 518.9 580.0 61.1;SKEW PASS
  FF: all 33996 296.2 354.2 58.0;SKEW PASS
  PASS  IR drop, tile and top: 0.39% + 1.99% = 2.38% against 3%
  TARGETS PASS
  SS: setup: 32 paths, Liberty minus flat from -0.3 to 2.0 ps;hold: 32 paths, ... from -0.8 to 1.2 ps;BOUNDARY PASS
  FF: setup: 32 paths, Liberty minus flat from -0.1 to 1.4 ps;...;BOUNDARY PASS

Release 1.0.1's flat functional
setup at SS was +12.8 ps; the ECO's +10.5 ps is not traced to a path here.

``make eco-check-views``: all eight view checks pass. The ECO top's functional views lie within -9.1 to
+4.1 ps of flat timing on setup and -8.5 to +3.6 ps on hold at SS and FF (release 1.0.1: -9.0 to +3.6 ps on
hold), its shift views as release 1.0.1's, and its clock tree paths within 3.3 ps.

Not run
-------

- A build of the release 1.1 commit from an empty build folder, and ``signoff run --release`` on it.
- ``make handoff-eco``.
- The ECO's stage through make in one piece: run e2 ran its steps as make's rules give them, in a folder
  whose release databases are copies of p20's (run p21 gave them byte for byte from empty).
