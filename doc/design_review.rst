Design review
=============

The plan was reviewed against the statement of work before any design work, by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. Every fault that could be shown with a failing case is listed here
with its fix. No requirement was eased. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - With two lanes a block takes 8 cycles, so the sustained workload gives about 5.3 ready cycles a block
       against a goal of 4.0, and a reader that reads each row once leaves the second lane phase without data.
     - serious
     - The goal is ``16 / LANES`` ready cycles a block (4.0 for four lanes, restated at 8.0 if two are chosen).
       The reader presents each row for ``4 / LANES`` cycles and the launch register holds it for both phases.
     - ``test=workload`` (``FIGURE ready_cycles_per_block`` against the goal) and ``test=full_rate``
       (block interval)
   * - A ready input registered at the pin lets the W register send code ``4j`` again as the next beat, so
       WLAST and every later address shift. The same happens on AW, AR and the sampler port.
     - serious
     - Outputs come from flops and valid and data inputs go into flops, but each ready input drives its output
       register's enable and FIFO pop directly, as a port path of 445 ps (AXI4) or 535 ps (sampler).
     - ``test=workload`` (random W ready), ``test=backpressure`` (random AW, AR and sampler ready), all
       bit-exact
   * - A two-entry sampler buffer fed from registered state commits both entries only every other cycle, so a
       tile takes 384 cycles and the decoder slows to one block every 6 cycles.
     - serious
     - Three entries, with credits that count the SRAM reads in flight.
     - ``test=full_rate`` asserts 256 sampler beats in 256 cycles for every tile
   * - A core reset in mid-traffic leaves the AXI4 fabric and the pixel source out of step: the next tile's
       codes land in the old burst, stale responses wrap the outstanding count, and a restarted beat count
       misframes every later tile.
     - serious
     - ``rst_n`` is also ARESETn of both AXI4 ports and the reset of the pixel and sampler links, so the
       partners reset with the core. ``pix_last`` marks a tile's last beat, and a mismatch is flagged, counted
       and dropped through the next ``pix_last``.
     - ``test=core_reset`` (link models reset with the core) and ``test=errors`` (both kinds of framing error)
   * - APB writes hang while the core is in reset, because a pushed configuration waits for an acknowledge
       that a core in reset never gives. If software releases the core through the same bus, it deadlocks.
     - serious
     - The core pulls the configuration by a four-phase handshake. The APB side loads a held copy on each
       request, and APB writes never wait. The core pulls again after its own reset.
     - ``test=core_reset`` (APB writes during the core reset complete at once) and ``test=apb_reset``
   * - With the slot release seen through a register and a one-entry pin register, the next tile's first beat
       is written three edges after the slot's last read, so two tiles take 514 cycles (4.016 cycles a block).
     - serious
     - The reader releases its slot from registered state at the edge after its last read, the pixel pin
       register holds two entries, and ``pix_ready`` follows the register's next occupancy, so the writer starts
       on the freed slot in the next cycle. A release two reads early, as first planned, was dropped because a
       stall arriving after it would put a read and a write on one slot.
     - ``test=full_rate`` asserts one block every ``16 / LANES`` cycles across tile boundaries, and with four
       lanes ``pix_ready`` high on every cycle in steady state
   * - At 0.11 um2 a cell the tile could not pay for its flops (about 3,000 scan flops at 0.3645 um2), so a
       tile at the planned outline would sit at 64 to 72% utilization.
     - serious
     - Flops are estimated at 0.3645 um2 and other cells at 0.105 um2. The floorplan is redone from the first
       synthesis, and the SRAM arrangement follows the core height so that the center meets 52%.
     - The first synthesis record (``runs/first_synthesis.rst``) and the floorplan check in CI
   * - A result valid that stays high for the four cycles of a block sends its code four times.
     - minor
     - A tile's result valid is high for one unstalled cycle a block.
     - Code count against the model in every bench run
   * - ENC_BASE applied at a different point from CAND_EN lets the last codes of a tile go to the next frame.
     - minor
     - A tile's enables and index are captured at its first beat and travel with it. The base is taken once a
       frame, at its start (see the frame rows below).
     - ``test=config`` (enables changed between tiles in mid-stream, base changed between frames)
   * - An unaligned base lets a burst cross a 4 KB boundary.
     - minor
     - Bits 9:0 of both bases read as zero.
     - ``test=registers``
   * - Four outstanding write bursts allow only about 57 cycles of B latency at full rate.
     - minor
     - Eight bursts may be outstanding, and the interface states that a B latency of 100 cycles does not slow
       the encoder.
     - ``test=backpressure`` (B latency up to 100 cycles)
   * - The SRAM power is counted twice, once in the fakeram Liberty and once as the 3 mW of the limits.
     - minor
     - Kept as margin, so each SRAM counts about 6 mW.
     - The top's IR run
   * - The tile's IR run missed the drop along its M5 straps between the top's via stacks.
     - minor
     - The M8 pitch is fixed in the implementation notes, and the tile's IR run is fed where those stacks land.
     - The tile's IR run and the summed drop check

A second review of the plan, against the design as built, worked four more cases. Three held for the plan and
are listed below. The fourth, a slot handed over two reads early so that a stall puts writes on the reader's
last rows, no longer applies, because the built reader releases its slot only after its last read (row six
above). It is shown by ``test=stalls``, whose stalls are aimed at slot handovers.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Nothing starts a new frame. The tile index runs on from one image to the next, so a second frame is
       written beyond its buffer, and the decoder prefetches two tiles past the end of an image, which the
       sampler then receives first for the next image.
     - serious
     - Each direction gets a tile count and a start (``ENC_COUNT``, ``DEC_COUNT``, ``START``). A start takes
       the base and the count and clears the index. The port closes after the frame's last ``pix_last``, and
       the decoder reads exactly the frame's tiles and then waits for the next start.
     - ``test=config`` (eight encoder frames, decoder frames, starts in mid-frame, open bits) and
       ``test=registers``
   * - An early ``pix_last`` drops the tile in progress, and a dropped tile took no index, so every later tile
       of the frame landed 1 KB too low.
     - serious
     - Every ``pix_last`` that leaves the pin register advances the index, whether its tile was stored or
       dropped. After an early ``pix_last`` the next beat starts a new tile.
     - ``test=errors`` (tile 5 ends early, tile 6 lands at 6 KB) and the model's framing test
   * - With W ready high on two thirds of cycles, a design that needs six cycles a block still scores 4.0, and
       the code FIFO almost never fills, so the global stall is hardly exercised.
     - serious
     - The workload run stays. ``test=full_rate`` holds W ready high and fails above ``16 / LANES`` cycles a
       block, and a long-stall run holds W ready low for random spans of 50 to 400 cycles.
     - ``test=full_rate`` and ``test=stalls`` (W ready low for 50 to 400 cycles, every code checked, handovers
       held past 512 cycles, which only a full FIFO causes)

The revision that followed the first full pass (outline, core clock tree, power grid, scan order and repair
after routing) was reviewed in the same way, against the budgets and the records of that pass. Four faults
were shown, and the revision carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - The tile's 195 ps insertion at SS is the arrival at its latest flop, and its flops span about 50 ps.
       With the tile pins due 195 ps before the center's mean, and the center's registers spanning about
       46 ps after it (first full pass, clock stage), the flat spread is about 96 ps before any mismatch
       between tile pins. The 8.5 ps seen between the pins at that stage takes it to 104 ps, over the 100 ps
       budget.
     - serious
     - The middle of the center's arrivals is lined up with the middle of the tiles' flop arrivals, so the
       tile pins are due about 150 ps before the center's mean at SS. The due time is set and checked at SS
       and at FF.
     - The skew check across the hierarchy (``make check-skew``) at SS and FF. On the routed top of run p17
       with the new tree it gives 54.7 ps at SS and 60.6 ps at FF over 33,993 clock pins, and passes (79.3 ps
       and 67.1 ps on run p13). Run
       p10, with the chained trunk, gave 318.0 ps at SS and 288.5 ps at FF.
       The runs since showed that the 195 ps was the tile's mean flop arrival, not its latest. The middle
       of the flops is 193.0 ps on the first tile and 199.8 ps on the 374-row tile (run t10). The pins are
       therefore due by the middle. At run p12's clock stage, on placement parasitics, the flat spread is
       80.9 ps at SS and 67.9 ps at FF (``runs/top_closure.rst``).
   * - A clock wire of double width (0.064 um) is illegal on M6 and M7. The kit's width table allows only
       0.032, 0.16, 0.288, 0.416 and 0.544 um there, and its deck flags 0.064 um by name.
     - minor
     - The trunk is routed at minimum width with a free track on each side, or at 0.16 um, and its balance
       is computed with that wire's resistance.
     - The top's sign-off DRC. On runs p13 and p17, with the tile tree at 0.16 um on M6 and M7, it passes on
       the 183 windows that it draws.
   * - Hold buffers on QN-to-SI scan hops between flops of different clock-gate leaves (about 2,100 of them)
       took the tile from 58% placed to about 64% routed, so a tile drawn at 6,550 um2 would again read
       about 63% routed against 58%.
     - serious
     - Utilization is a placement density on the placed database (:doc:`spec`), with the routed figure
       reported beside it and its growth explained by kind of cell. The tile's chains are ordered by
       clock-gate domain and placement once the tree is known, so that most of those hold buffers are not
       needed.
     - The floorplan check (``scripts/check_floorplan.py``) on the tile's placed database, and the count of
       hold buffers in the tile's run record. The 374-row tile with reordered chains (run t10) places at
       58.4% and routes at 61.8%. Its hold buffers fell from 2,662 to 1,109, and those on scan hops from
       1,800 to 194 (``runs/tile_outline.rst``).
   * - The top's first area goal (85,500 um2) was the unrounded solution. With the core on whole rows and
       the tile width on its 0.432 um step, 12 um channels need 376 rows and 85,996 um2, so that goal and
       the tile's could not both be met.
     - minor
     - The top's goal is 86,000 um2, derived with every rule at its limit (:doc:`implementation`,
       Floorplan). With 10 um channels the die would be about 84,200 um2.
     - The ``die_area_um2`` goals of both levels in their sign-off runs. The tile's passes at 6,473.5 um2
       (runs t10 and t12), and the top's at 85,996 um2 (runs p13 and p17).
   * - The top's timing views of release 1.0 gave ``clk`` a ``min_clock_tree_path`` of 264.8 ps and a
       ``max_clock_tree_path`` of 206.2 ps at FF, while the macro's registers see ``clk`` at 282.9 to
       343.5 ps, and gave ``pclk`` none (run p18). The writer times the top with each tile as its view, so
       the tiles' own trees are left out, and ``pclk``'s registers see the generated clock at the test clock
       mux, not the pin's.
     - serious
     - The top is characterized flat, each tile as its netlist and parasitics, and each clock pin's tree
       paths are the earliest and latest arrival at the registers and SRAMs behind it, ``pclk``'s through
       the mux (``flow/common/characterize.tcl``).
     - ``make check-views``: each clock pin's tree paths against the arrival range behind it, within 5 ps,
       and min not above max.
       On run p19 the top's views give each clock pin's tree paths within 3.3 ps of the flat arrival range at
       SS and FF, both modes, while the release 1.0 method on the same database still gives ``min`` above
       ``max`` at FF and no ``pclk`` (``make check-views-writer``).
   * - Both levels' views gave each input one setup and one hold value, taken with a sharp edge at the pin
       and without the derates, and one clock-to-output delay for both analyses, in the functional mode
       only. Against flat timing the tile's view was optimistic by up to 45.5 ps on setup inside the top
       (run p18) and by up to 22.2 ps on hold alone (run t14, release 1.0's method).
     - serious
     - Setup and hold are tables over the data and clock pins' edges, measured on the derated design;
       clock-to-output is a table over the clock's edge and the load, in a late and an early view; every
       input carries the kit's 320 ps ``max_transition``; each mode has its views at SS, TT and FF.
     - ``make check-views`` (every port of both levels, both modes, SS and FF, bars 5 ps optimistic and 25 ps
       pessimistic) and ``make check-boundary`` (the tile's views inside the top); ``make
       check-views-writer`` fails on release 1.0's method.
       On run p19 with tile t14 every view passes except the top's functional views on
       two APB address inputs' hold (10.3 ps optimistic at SS, 6.6 ps at FF), a listed miss; the tile's
       views inside the top lie within -0.8 and +2.0 ps of flat. Release 1.0's method fails by up to
       45.1 ps inside the top and 503 ps on the top's own ports.
   * - The VIA12 step turned a pad along an M1 stub that ends at the cut, so the pad overhung the stub by
       2 nm, 16 nm in x and in y from another net's pad: one M1 corner-spacing violation in the top's
       sign-off on run p19, which the router had not seen.
     - serious
     - The step tests each overhang against the technology LEF's M1 spacing and end-of-line keep-out of
       every other net's M1, and gives a via whose overhang breaks one a pad the size of its cut
       (``flow/common/via12_fix.py``).
     - The top's sign-off ``routing`` (0 violations on run p20); the step prints each via it keeps so, and
       on p19's database it keeps exactly the one via that sign-off had found.
   * - The top's views counted the wire from an input pin to its first cell twice for hold: once in the
       chip's driver, which charges the pin's lumped capacitance, and once inside the constraint, measured
       from the pin. The APB pins lie 70 um from their buffers, and ``apb_paddr[2]`` and ``[4]`` were 9.5
       and 10.3 ps optimistic at SS (run p19).
     - moderate
     - The top's early views give each hold constraint without that wire (``flow/common/liberty_view.py
       --early-hold-without-wire``), so they err on the safe side for any driver; the late views keep it.
     - ``make check-views``; ``view_check.tcl``'s ``TRACE_PORTS`` and ``TRACE_EDGE`` show each session's
       path with the SDC's driver or an ideal edge (``runs/timing_views.rst``). On run p20 the two inputs
       are 4.4 to 9.0 ps pessimistic at SS and FF, and all eight views pass.

Release 1.1 (``STATUS`` bits 2:0 write-one-to-clear, made as an ECO on release 1.0.1's routed top) was
reviewed in the same way, against the plan's section, the interface specification, the register block's RTL,
the synthesis and scan scripts and the crossing constraints. Two serious and two minor faults were shown, and
the plan carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - The release's synthesis names a flop that drives no named wire after its module and source line
       (``fbc_config_pull_100_reg_12`` is ``request``, ``fbc_config_pull_57_reg_1012`` is ``acknowledge``). A
       patch that adds lines to ``fbc_config_pull`` shifts both names, so a match by name finds both flops new,
       copies them and their synchronizers in, and leaves a second handshake whose crossing is not listed.
     - serious
     - The ECO stage maps the patched names back to the release's, by module and the patch's line offsets,
       then by neighbours, cone shape and function, and stops unless every release register matches exactly
       one. The held clear bits join the existing crossing entry of the held configuration.
     - ``flow/top/eco_netlist.py`` (7,526 registers mapped, 1,021 renamed back, 9 new);
       ``tests/test_eco_netlist.py`` (a shifted patch maps back, a dropped register stops the stage); on the
       real design a patch that ties ``held_start`` off stopped the stage with 349 release registers
       unmatched (``runs/eco_release_1_1.rst``); sign-off's ``frozen`` and ``crossings`` on ``fbc_top_eco``.
   * - The ECO's configuration had no locked limits of its own name, and the command requires one, so
       ``fbc_top_eco`` could never pass.
     - serious
     - ``signoff/fbc_top_eco.limits.toml`` is locked with the same content as ``fbc_top``'s and copied into
       the project.
     - Sign-off's ``lock`` check on ``fbc_top_eco``, in CI from the first landing of the ECO
       (``make bench-check-eco``).
   * - A copy loaded with a clear and then cut off by a core reset before its capture is not loaded again,
       because the pending bit cleared at the load; the plan said the clear would be taken after the reset.
     - minor
     - The specification states that such a clear can be lost, as a start can, and that nothing is left for it
       to clear, since the reset cleared the bit and no error can be set before the first capture.
     - ``test=status_reset`` (core resets 0 to 5 ``pclk`` cycles after a clear in mid-traffic)
   * - The snapshot is not refreshed while the core is held in reset, so a bit cleared by that reset reads 1
       for as long as the reset lasts, past the read bound.
     - minor
     - The read bound counts from the end of the last core reset or from the write, whichever is later.
     - ``test=status_reset`` (reads of ``STATUS`` and the counters during and after a long core reset)

Release 1.2 carries release 1.1's change in the RTL and mends two faults of the reset and crossing logic that
were shown after release 1.0.1, each with a failing case. Both were in releases 1.0.1 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - ``rst_n`` went through a two-flop synchronizer on assertion as well as on release, so no flop of the
       top took a core reset before the third ``clk`` edge after ``rst_n`` fell. With a two-cycle reset and
       every partner reset by ``rst_n`` itself, the macro still drove ``enc_axi_wvalid`` and ``smp_valid``
       (in other cases ``pix_ready``) from before the reset at the first edge after ``rst_n`` rose, so a
       write slave just out of reset took a stale W beat into its first burst.
     - serious
     - Both reset synchronizers (``fbc_reset_synchronizer``, for ``rst_n`` and ``presetn``) clear their two
       flops asynchronously and release through them, and the rest of each domain keeps its synchronous
       reset. The four flops stay off the scan chains, since the kit has no scan flop with a clear. The
       fall's way through the clear arc is held to one period by ``make check-flat-timing``.
     - ``test=core_reset`` (partners on ``rst_n`` itself, the port rule at every edge, sixteen resets of two
       to five cycles with both AXI4 ports, the sampler and the pixel port busy); the run fails on the
       released reset synchronizer
   * - After a core reset cleared ``request`` of the status push before the APB side had answered, the
       APB side could still copy the held words, while the core, out of reset and seeing no acknowledge,
       loaded them again. With ``clk`` at 943 ps, ``pclk`` at 5 ns and core resets of 4 to 10 cycles, the
       copy's edge fell within one ``clk`` period of the reload in 55 of 800 cases.
     - minor
     - A core reset no longer touches ``request``. The push finishes, and only the next load waits for the
       end of the reset. An APB reset restarts the push, which the core side sees through an ``fbc_sync``.
       Keeping ``request`` through every reset was not taken, because with no reset at all it would stay
       unknown in a four-state simulation from power-on. The configuration pull was checked again and
       has no such fault, since its copy changes only as ``acknowledge`` rises and the core captures only
       on ``acknowledge_seen``.
     - An assertion in ``fbc_status_push`` (the APB side copies only while ``request`` is high);
       ``test=status_reset`` (250 core resets of 4 to 10 cycles at random offsets after a load, with reads
       across each); the run fails on the released push
   * - The push's restart after an APB reset rests on the clock ratio: the core side clears ``request`` when it
       sees the APB reset and does not wait for the APB side to see it low. With ``clk`` at 3.5 ns against a
       5 ns ``pclk`` and APB resets of two cycles, the APB side copied once with ``request`` low, 490 ps after
       the held words changed; in test mode (``pclk`` replaced by ``clk``) the handshake fell out of step
       after one APB reset; with ``clk`` started only after ``presetn`` rose, ``request`` stayed unknown in a
       four-state simulation. At the specified 943 ps and 5 ns no case failed.
     - minor
     - Open. The specification states the ratio (at least three times) and that ``clk`` must run while
       ``presetn`` is low. The mend, not laid out in release 1.2: an APB-side flag set by the APB reset and
       cleared once the request synchronizer reads 0, which the core side sees in place of the reset, with
       the APB side copying only while the flag is clear.
     - Short four-state simulations of ``fbc_status_push`` alone at 3.0, 3.5 and 5 ns ``clk``, in test mode and
       with a late ``clk``; not in the project's bench
