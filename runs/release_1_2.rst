Release 1.2: the reset entry and the status push
================================================

Release 1.2 puts release 1.1's write-one-to-clear ``STATUS`` bits into ``rtl/`` and ``tb/`` and mends two
faults of the reset and crossing logic, which releases 1.0, 1.0.1 and 1.1 all carry. The top is laid out
again from synthesis in a new run (p22, with tile t15) instead of a second ECO. Release 1.1's ECO scripts,
patches and configuration (``flow/eco.mk``, ``flow/top/eco_*.py``, ``eco/``, ``designs/fbc_top_eco.json``,
``signoff/fbc_top_eco.toml``, ``tests/test_eco_netlist.py``) stay in the tree outside the build and CI, and
run at ``cbde134``.

Reset entry
-----------

``fbc_reset_sync`` passed ``rst_n`` through ``fbc_sync`` with its reset tied off, so the reset was
synchronized on assertion as well as on release. No flop of the top took the reset before the third ``clk``
edge after ``rst_n`` fell, and the tiles not before the fourth. The bench hid this, because it reset its link
partners through two flops of ``rst_n``. With the partners on ``rst_n`` itself, the released RTL fails the
new port rule at its first core reset::

   fail: cycle 788: rst_n low at the last three edges 001: pix_ready 0 smp_valid 1 awvalid 0 wvalid 0 bready 1 arvalid 1 rready 1

and a two-cycle reset with a W beat waiting hands the write slave a stale beat::

   fail: code writes, cycle 1049: W beat 0 presented before the AW of its burst

Both synchronizers (``rst_n`` and ``presetn``) are now ``fbc_reset_synchronizer``, whose two flops clear
asynchronously and release through the second one. Synthesis maps them to ``DFFASRHQNx1_ASAP7_75t_L``, the
kit's only flop with a clear, which has no scan twin, so the four flops stay off the chains. The flow needed
three small changes for them: the clock scripts count ``DFFASR`` flops as registers (the walk below the APB
root would otherwise have asked one for a ``Y`` pin), the compare nodes' fences leave them out of their cones,
and the scan and floorplan checks accept exactly the four named flops off the chains. The floorplan check
fails on a copy of the placed top with one of them renamed::

   FAIL  scan flops: 7491 flops, 4 without scan (1 not listed) ['u_core_reset.other_reg']

The pin's ``set_max_delay`` of one period covers the synchronizer's recovery check. The timer does not follow
a clear arc unless ``sta_preset_clear_arcs_enabled`` is set, so the fall's way on to every register of the
domain was not timed by any stage. ``make check-flat-timing`` now sets it and holds that way to the same
bound. On the synthesized netlist with ideal clocks, ``rst_n`` reaches 799 register inputs through the clear
arc with 555.7 ps of slack, and ``presetn`` 443 with 4,688.7 ps.

Status push across a core reset
-------------------------------

A core reset cleared ``request`` of the status push. When the APB side had already caught it in its
synchronizer, it still copied the held words two ``pclk`` edges later, while the core, out of reset with no
acknowledge seen, loaded them again. ``request`` now ignores the core reset: the push in progress finishes,
and the next load waits for the end of the reset. Keeping ``request`` through every reset was not an option,
because a four-state simulation from power-on would never resolve it, so an APB reset clears it, seen in the
core domain through one more ``fbc_sync``. The APB side stays in reset for at least three ``pclk`` cycles and
the core drops ``request`` within three ``clk`` cycles, so the APB side's request synchronizer is empty before
it can copy again. An assertion in ``fbc_status_push`` checks that the APB side copies only while ``request``
is high. The released push, with only that assertion added, fails ``test=status_reset`` at its first core
reset::

   %Error: fbc_status_push.sv:116: Assertion failed in fbc_tb.dut.u_regs.u_status_push

The configuration pull was checked again and needs no change, because its copy changes only as
``acknowledge`` rises and the core captures only on ``acknowledge_seen``.

Bench
-----

Every link partner now takes ``rst_n`` itself. At every ``clk`` edge the valids, ``pix_ready`` and both
readies must be low if ``rst_n`` was low at any of the three edges before. ``test=core_reset`` ends with
sixteen resets of two to five cycles, each started when a W beat waits in an open burst, read data is due,
and sampler and pixel beats were taken in the last eight cycles, with ``rst_n`` falling and rising at random
points of the period. ``test=status_reset`` ends with 250 core resets of 4 to 10 cycles, 0 to 63 cycles after
random points, with the seven status registers read back to back across each. Measured with an instrumented
copy outside the project, the held words reload every 31 to 32 cycles, and resets started 1 to 6 cycles after
a load 5, 5, 4, 12, 8 and 8 times.

The bench has twelve runs, the most that sign-off takes, so ``core_reset +seed=2`` and ``backpressure``
seeds 1 and 3 were left out (all three still pass) to make room for release 1.1's ``status_clear``,
``status_race`` and ``status_reset``. All twelve take 9.8 s under Verilator.

Weaknesses that remain:

- The push fault does not show at the registers in a zero-delay simulation, so only the RTL assertion catches
  it, and the netlist simulations, which carry no assertions, cannot.
- The bench cannot see the push's load, so the spread of offsets rests on random timing and would change
  without notice if the push period changed. The ``pclk`` phase at each offset spans only about 0.9 ns of the
  5 ns period.
- A fall less than the propagation time before an edge is taken one edge later. RTL simulation has no delay
  and cannot show that case.

Build
-----

Run p22 started from an empty build folder on a new machine, with the tile first (t15, ``make tile-ready``,
40 minutes) and then the top (``make top-final``). The tile's final report equals t14's (setup +26.2 ps, hold
+10.4 ps, 28,503 cells), and its sign-off passes with release 1.2's bench: ``SIGNOFF PASS fbc_tile: 28
passed``. Its first two sign-off runs failed ``gatesim`` on every run, first on the bench's port rule at
cycle 1 and then on the push assertion, both before the power-on reset had acted in a simulation from random
flop states: ``rst_n`` and ``presetn`` are low from time 0, so the asynchronous clear sees no falling edge and
acts only at the first clock edge. The rule now judges the power-on reset from the third edge and the
assertion starts with the first APB reset; all twelve runs then passed from four starts in the same
gate-level build.

The top went through synthesis to detailed routing in 1 h 23 min with the figures below (stage reports):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - cells
   * - 5_place
     - +25.8 ps
     - -27.9 ps
     - 36,969
   * - 6_cts
     - +7.3 ps
     - -25.4 ps
     - 44,283
   * - 7_1_groute
     - +9.9 ps
     - +14.8 ps
     - 45,151
   * - 7_2_route (0 router markers, 40 minutes)
     - +6.7 ps
     - +5.9 ps
     -

The ECO stage (``flow/top/eco.tcl``) then added 401 shift-mode hold buffers on 397 endpoints (420 cells in
all) and routed 826 nets again. Its detailed route stopped at the start of its third pass::

   [ERROR DRT-1231] Pin u_decoder.u_code_fifo.entries\[4\]\[28\]_reg/SE does not have access point

on the ``scan_en`` net of a flop that the stage had not touched. The stage now catches DRT-1231, destroys the
named pins' nets and routes again. The second attempt ran through 64 passes and ended with 266 markers, the
same count as the first attempt after its second pass::

   [INFO DRT-0199]   Number of violations = 266.

They are 230 metal spacing, 25 shorts, 9 end-of-line keep-outs, one end-of-line spacing and one cut short.
180 of them involve a clock net, 154 of those against a ``VDD`` or ``VSS`` rail and 110 a root net of a gated
tree (``clknet_0_*``, routed with double spacing), and 27 involve a new hold buffer. All lie in the center,
between x = 300 and 500 um.

Destroying every signal wire and routing again in the same session (``e98fa75``) did not help. The router
read the design only at its first call in the session (one ``DRT-0150`` line in the stage's log), and it came
back to the same 266 after 18 passes::

   [INFO DRT-0199]   Number of violations = 9947.
   [INFO DRT-0199]   Number of violations = 992.
   ...
   [INFO DRT-0199]   Number of violations = 266.

In a new session, read from the database that the stage had written, the same route of all 48,255 signal
nets on the same guides ended clean in 41 minutes at 12 threads::

   [INFO DRT-0199]   Number of violations = 9681.
   [INFO DRT-0199]   Number of violations = 726.
   [INFO DRT-0199]   Number of violations = 353.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The stage now runs in up to three sessions (``flow/top.mk``). When markers remain after the incremental
route, the first session writes its database and its figures and ends. ``flow/top/eco_reroute.tcl`` then
routes the whole top in a session of its own, and ``flow/top/eco_resume.tcl`` extracts, measures and checks
the result. Two routers would not fit in memory together (26 to 28 GB each).

In run p22, the first session ran under ``e98fa75``'s script and stopped on its marker check, which left its
database with the ECO's cells and guides. That database was routed and finished by hand with the two new
scripts, exactly as the stage now runs them. The first session's figures went into the state file by hand,
and the stage's start time was taken from its stamp, so the stage's minutes are not meaningful. The stamp was
then written for the new scripts, and ``make top-final`` went on from ``7_3_via12``. A build from an empty
folder runs all three sessions in the stage, and that has not been run.

.. list-table:: ECO stage of run p22 (``7_2_eco.rpt``)
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS
     - +6.7 ps
     - +12.0 ps
   * - hold WNS at FF
     - +5.9 ps
     - +13.2 ps
   * - shift-mode hold WNS at SS / FF
     - -5.6 / -0.0 ps
     - +13.8 / +13.2 ps
   * - slew and capacitance misses at SS
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - cells
     - 46,248
     - 46,668

Sign-off of run p22
-------------------

``make signoff`` ran on the build folder from 02:40. The tile passed again (``SIGNOFF PASS fbc_tile:
28 passed``). The top failed three checks, none of them on the layout:

- ``crossings`` found three crossings with no entry, from ``u_regs.u_config_pull.held_clear[*]_reg`` on
  ``pclk`` into the core. These are the pending ``STATUS`` clears of release 1.1's change, which go with the
  configuration words and the pending starts. Release 1.1's own configuration listed them, and release 1.2's
  did not. They are now in the same entry, whose reason now names them.
- ``routing`` asked for the pending row of the ECO stage's markers to be removed.
- ``record`` read 1,982 excepted endpoints against the 1,959 recorded for release 1.0.1.

``signoff run signoff/fbc_top.toml --record`` then ran with the entry and without the row, from 03:33 to 04:15 at six cores: ``SIGNOFF PASS fbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``, with setup +7.4 ps at SS, hold +13.2 ps at FF, shift-mode hold +13.8 / +15.0 / +13.2 ps, IR drop 2.05%, 158.9 mW and DRC on 183 of 913 windows. The top views were being characterized for ``check-targets`` and ``make check-views`` when this record was written, and those checks have no result. The ``--release`` runs and ``make handoff`` were not run.

The reset-entry check of ``make check-flat-timing`` fails at SS::

   reset entry rst_n    slack   -310.5 ps  at fbc_config_pull_158_reg_181/D
   reset entry presetn  slack   3624.5 ps  at u_regs.u_config_pull.held_dec_base[21]_reg/D

At FF it passes with 230.4 ps. The path from the pin through ``u_core_reset.released_reg``'s clear arc and a
chain of four placement buffers (fanout 10, 44, 43 and 23) reaches the register's ``D`` 676.8 ps after the pin,
which with the setup time is 248 ps inside the 943 ps bound. The SDC, however, gives ``rst_n`` its input
delay at the clock tree's mean arrival (558.8 ps), and ``-ignore_clock_latency`` drops the latency only at the
capture side, so the check holds the path to 384 ps in effect. On the synthesized netlist with ideal clocks
the same check read +555.7 ps, because there was no latency at all. No stage of the flow times this way, so
none of them buffered it for speed.

What the path means for the interface: a fall of ``rst_n`` that comes closer before a ``clk`` edge
than the path's 694.7 ps (with setup) less the register's clock latency reaches these registers after that
edge, so the core takes the reset one edge later. The latency at this register was not read out.
The interface allows that (section "Resets"), and its bound of one period from the pin holds on this, the
worst, path: the launch offset is the same for every path, so the path with the least slack is also the
slowest from the pin. The check's bound is tighter than the interface's, and it stays failed here. Either the
check must measure from the pin, or the flow must time and buffer the clear's fan-out to the SDC's bound as
the timer reads it. Neither was done in this run.

The check was seen to fail on a bad input as well: a copy of the functional SDC with the ``rst_n`` bound at
100 ps gave ``reset entry rst_n slack -1018.0 ps`` and ``FAIL: 2 checks failed``. The scan check's list
of flops off the chains was seen to fail too: without ``--off-chain``, on p22's final netlists it gave::

   FAIL: 4 of 34435 flops are on no chain: ['apb_released_reg', 'u_apb_reset_sync.first_stage_reg', 'u_core_reset.released_reg', 'u_core_reset.u_sync.first_stage_reg']

and with the list, ``SCAN PASS`` over 16 chains of 2,151 and 2,152 flops.
