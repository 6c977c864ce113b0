Release 1.2.1: reset pins timed from the pin (run p23)
======================================================

Release 1.2's top (run p22) failed one own check, the reset entry of ``make check-flat-timing``, at SS::

   reset entry rst_n    slack   -310.5 ps  at fbc_config_pull_158_reg_181/D

The path itself was fine. It took 676.8 ps from the ``rst_n`` pin to the register's ``D`` (694.7 ps with
setup), inside the one period that the interface allows ("Resets"). The constraint was wrong. The SDC gave
``rst_n`` and ``presetn`` their input delay against the tree's mean arrival, as for the data ports, and so
the launch carried a ``-reference_pin`` arrival of 558.8 ps. ``set_max_delay -ignore_clock_latency`` drops the
clock latency at the capture, but it keeps the reference pin's arrival at the launch. That left the fall
384 ps from the pin instead of one period.

Release 1.2.1 times both reset pins from the pin (``set_input_delay -clock clk 0`` and ``-clock pclk 0``,
``8ac26c6``). The bound is still 943 ps (5 ns for ``presetn``), and it now means what the interface says. The
RTL, the tile and the rest of the constraints are release 1.2's. On p22's layout the new SDC gave:

.. list-table:: Reset entry on run p22's layout (``scripts/flat_timing.tcl``, functional mode)
   :header-rows: 1

   * - pin
     - SS, old SDC
     - SS, new SDC
     - FF, old SDC
     - FF, new SDC
   * - ``rst_n``
     - -310.5 ps
     - +248.3 ps
     - +230.4 ps
     - +563.5 ps
   * - ``presetn``
     - +3,624.5 ps
     - +3,808.0 ps
     - +4,169.2 ps
     - +4,278.1 ps

Since the SDC is an input of every stage of the top, the top was laid out again from its floorplan.

A weakness of the check
-----------------------

To see the check fail, a copy of the new SDC was given a ``rst_n`` bound of 100 ps. The check reported
-487.7 ps at ``east_tag[11]_reg/D``, while a report to ``fbc_config_pull_158_reg_181/D`` on the same session
gave -594.7 ps. With ``-group_path_count 1`` the timer had returned a path that was not the worst. The own
timing scripts now ask for the worst path of every endpoint and take the least slack (``worst_path`` in
``scripts/sta_common.tcl``, ``d86f20e``), in the flat timing, boundary and view checks. On the same bad SDC
the check now gives::

   reset entry rst_n    slack   -594.7 ps  at fbc_config_pull_158_reg_181/D
   FAIL: 1 checks failed: negative slacks, or pins over a slew or capacitance limit

With the real SDC on p22 it reads +248.3 ps as before, and the flat paths into the tiles at SS read as
they did with the old queries, line for line. Earlier runs' figures of the three checks were made with the
old queries and have not been measured again.

The build
---------

``make top-final`` ran into p22's folder with tile t15 (unchanged, with its sign-off of release 1.2). The
floorplan, power grid, global placement and scan databases came out equal to p22's, byte for byte. The clock
stage's database did not, although its log differed from p22's only in the order of three lines. The stage
removed unloaded tree buffers in the order of their nets' handles, which follows memory addresses. It now goes
by net name (``4f36e6f``). A second run of the stages from the floorplan on into another folder then gave the
same clock database as p23, byte for byte. Its placement database differed from p23's in 6 bytes, and the
scan database built from it was equal, so that difference did not reach the layout.

The ECO stage now routes the whole top in a session of its own whenever it has changed something
(``cb367e0``). In p22, the incremental detailed route in the stage's first session had settled on 266 markers
after 64 passes, and only the whole route from a fresh session cleared them. In p23 the first session took
1.8 minutes and the whole route 39.9, with 0 markers. This is the first time the stage ran all its sessions
by itself from the route stage's database.

.. list-table:: Flow figures (``PROGRESS.txt``, ``7_2_eco.rpt`` and ``7_final.rpt``)
   :header-rows: 1

   * - stage
     - p22
     - p23
   * - 6_cts (setup at SS / hold at FF)
     - +7.3 / -25.4 ps
     - +7.3 / -25.4 ps
   * - 7_1_groute
     - +9.9 / +14.8 ps, overflow 0
     - +9.9 / +14.8 ps, overflow 0
   * - 7_2_route
     - +6.7 / +5.9 ps, 0 markers
     - +9.7 / +4.5 ps, 0 markers
   * - 7_2_eco: shift-mode hold buffers
     - 401 on 397 endpoints (420 cells)
     - 413 on 400 endpoints (429 cells)
   * - 7_2_eco: markers after the route
     - 266 incremental, then 0 whole
     - 0 whole
   * - 7_final
     - +12.0 / +13.2 ps, 46,668 cells, 6,586.6 um2
     - +14.1 / +12.6 ps, 46,677 cells, 6,587.3 um2

Sign-off
--------

The steps of ``make signoff`` ran one by one on the folder, the tile's sign-off excepted: the tile is
unchanged and its release run stands for it. Views and checks were measured with ``c2bf3c6``'s scripts.

.. list-table:: Sign-off of run p23 with tile t15
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/fbc_tile.toml --release``
     - ``SIGNOFF PASS fbc_tile: 28 passed``
   * - ``make signoff-top-run``
     - ``SIGNOFF PASS fbc_top: 30 passed``, with the record of p22 (16 of 16 figures within 2%)
   * - ``signoff run signoff/fbc_top.toml --release``
     - ``SIGNOFF PASS fbc_top: 30 passed``
   * - top figures
     - setup +13.2 ps at SS; hold +12.6 ps at FF; shift-mode hold +16.6 / +15.3 / +12.6 ps at SS / TT / FF;
       IR drop 2.05% on VDD and 1.78% on VSS; 158.9 mW; DRC passes on 183 of 913 windows; 0 routing
       violations; 46,769 placed cells
   * - ``make check-scan``, ``check-reset-x``, ``check-floorplan-final``
     - pass: 16 chains of 2,151 and 2,152 flops (34,431), the four synchronizer flops off; 0 unknown in 3,379
       samples; channels 11.99 um, center 34.3% placed and 39.7% routed
   * - ``make check-flat-timing``
     - pass in both modes at SS and FF: functional setup +9.3 ps at SS, hold +10.4 ps at FF; reset entry of
       ``rst_n`` +250.3 ps at SS and +566.7 ps at FF, of ``presetn`` +3,802.5 ps and +4,267.3 ps
   * - ``make check-skew``, ``check-boundary``, ``check-targets``
     - pass: skew 68.1 ps at SS and 54.9 ps at FF over 33,998 clock pins; tile views against flat -0.8 to
       +1.7 ps; SLVT 0.3% of the top's cells; IR drop 0.39% + 2.05% = 2.44%
   * - ``make top-views check-views``
     - all eight view checks pass; the top's functional views read -8.4 to +3.8 ps on setup and -9.2 to +3.3
       ps on hold against flat timing
   * - ``make handoff``
     - written into ``build/handoff/``

The first ``make check-views`` stopped on the top's two functional views::

   fbc_top_func_ss: FAIL: the SDC gives port delays against generated clock pclk, which the view has no pin for

The stand-alone SDC had copied ``presetn``'s new input delay against ``pclk``, the clock that the SDC
defines again at the test clock mux. ``scripts/handoff_sdc.tcl`` now gives it against ``pclk_pin``
(``c2bf3c6``). Since ``presetn`` is timed by ``set_max_delay -ignore_clock_latency`` alone, both clocks
launch it at the same edge. The writer refuses any other use of a generated clock in a plain delay, and a
copy of the SDC without ``presetn``'s hold false path stopped it::

   Error: handoff_sdc.tcl, 205 presetn is timed against generated clock pclk by more than a maximum delay

Not run: ``make signoff`` from an empty folder at this commit. The top's synthesis was p22's, since the
inputs in its stamp are unchanged. ``runs/signoff.csv`` keeps p22's figures, which p23's record check passed.
``.ci/run`` on a clean clone of ``cb367e0`` passed (exit 0 in 26 minutes, beside the layout run).
