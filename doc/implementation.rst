masterton-fbc implementation
============================

The macro is hardened at two levels. ``fbc_tile`` is one candidate encoder, hardened once and placed eight
times. ``fbc_top`` holds the eight tiles and the eight SRAMs as macros, and its own logic: the pixel input and
input buffer, the block reader, the compare tree, the stall, the code FIFO and AXI4 write master, the decoder
and the APB registers. This page describes how the function of :doc:`spec` is pipelined, clocked, placed and
constrained, and derives the main sizes and budgets.

Encoder pipeline
----------------

A pixel beat is accepted into a two-entry pin register, together with the candidate enables then in effect
in the core. ``ENC_BASE`` and the tile count are taken once a frame, when its start is applied, and the tile
index counts every ``pix_last`` that leaves the pin register. The head beat is checked against the beat count and written to the free slot of
the input buffer (four ``fakeram_256x64``, pair A for slot 0 and pair B for slot 1, word = tile row x 8 +
beat). A slot turns full at the edge that writes beat 255 and goes back to the writer at the edge after the
reader's last read, so a slot is never read and written in one cycle.

The block reader walks the 64 blocks of a full slot. With ``LANES = 2`` it reads one block row every two
unstalled cycles and presents it for both lane phases, and it reads the SRAM only in a cycle with
``stall_next`` low, because the fakeram drives X after a cycle without a read. The row and its tag are
registered into two launch copies, one for each half of the strip, and reach every tile's input register one
cycle later, so all eight tiles work on the same block in the same cycle.

.. list-table:: Cycles from a block's first row at the tile to its code on the W channel
   :header-rows: 1

   * - step
     - cycle
   * - tile input register loads row 0
     - 0
   * - ``res_valid`` at the tile's output register
     - 26
   * - level-1 compare registers (W3/W2, W1/W0, E0/E1, E2/E3)
     - 27
   * - level-2 compare registers (west, east)
     - 28
   * - center compare register
     - 29
   * - code FIFO
     - 30
   * - AXI4 W data register, at the latest
     - 33

The tile's latency comes from its own pipeline: the fit runs over the block's eight beats, the endpoint stages
form the quantized endpoints, the direction, ``len2``, the three thresholds (``21``, ``64`` and ``107`` times
``len2``), the palette and the planar anchors, and each lane then takes seven stages for the offset, the
projection product, the sum, the index and plane value, the distance, the square and the channel sum. From the
tile's result registers to the W data register takes at most seven cycles, as the budget allows.

Stall
-----

The only stall is back-pressure from the eight-entry code FIFO. ``stall_next`` is computed at the center as
``fifo_count + code_written_this_cycle >= 8`` and registered into eighteen copies at the same edge: one for
each tile, one for each launch copy, one for each compare node and one for the FIFO write. Each copy is placed
near its load. A copy holds its group through the enables of the group's clock gates (``enable = !stall |
reset``), so a reset still acts while the pipeline is stalled. The tiles have no skid buffers. Ready inputs
never reach ``stall_next``, which depends only on flops.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 943 ps
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 5 ns, asynchronous to ``clk``
     - replaced by ``clk`` in ``fbc_clock_mux`` (``test_mode`` = 1)

Clock uncertainty is 28 ps for setup and 8 ps for hold in both modes, and every path carries 5% derate early
and late (10% on the SRAMs, whose Liberty is typical only). ``rst_n`` and ``presetn`` each clear a two-flop
reset synchronizer (``fbc_reset_synchronizer``) as they fall and are released through it, and the rest of each
domain takes its reset synchronously, because the ASAP7 scan flops have no asynchronous reset. The four
synchronizer flops are the only flops off the scan chains. A fall reaches every register of its domain through
the flops' clear arc within one period from the pin (the pin's ``set_max_delay``, which ``make
check-flat-timing`` holds), so the domain enters reset at the first edge after the fall, or at the second
when the fall comes less than that time before the first. The tiles take a registered copy of the core reset, like the stall.

The configuration crosses from ``pclk`` to ``clk`` by a four-phase pull: the core raises a request, the APB
side loads a held copy of its registers and acknowledges, and the core captures the copy once the synchronized
acknowledge arrives. Status and counters cross the other way by a push into a held snapshot. Only the request
and acknowledge bits cross, each through a two-flop ``fbc_sync``. A reset of either side returns its half of
the pull to idle. The push is restarted only by an APB reset, which its core side sees through one more
``fbc_sync``. A core reset lets a push in progress finish, because the APB side may already have seen its
request, and only holds off the next one.

Tile port budgets
-----------------

The tile's port delays are set from the top's paths at SS, with the 28 ps setup uncertainty inside the
period.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the tile
     - derivation
   * - ``bcast_row``, ``bcast_tag`` (in)
     - 560 ps
     - about 60 ps clock-to-output of a launch register and 480 ps for up to 300 um of repeated M6 wire to the
       farthest tile, so the pin must go almost straight into the input register
   * - ``stall``, ``rst``, ``cand_id`` (in)
     - 150 ps
     - copies placed next to the tile, leaving most of the cycle for the fan-out to the clock-gate enables
   * - ``res_valid``, ``res_error``, ``res_code`` (out)
     - 600 ps
     - a 24-bit compare and a 128-bit select in the level-1 node in the neighbouring channel
   * - ``scan_*``, ``test_mode``
     - 470 ps (``func``), 5 ns (``shift``)
     - shift runs at 100 MHz

Floorplan
---------

The macro is an 8:1 strip, and its size follows from the two utilizations of :doc:`spec`: 58% in each tile and
52% in the center. We derive the tile and the top together, because the tile row has to fill the top's core
from bottom to top. Rows left above the tiles form a strip along the whole tile row that holds only
repeaters. In run p10 that strip was 14.6 um high, a channel wider than the 12 um that the specification
allows.

.. list-table:: Inputs of the outline
   :header-rows: 1

   * - figure
     - value
   * - tile cell area after synthesis (tile floorplan stage)
     - 3,753.4 um2
   * - top cell area after synthesis, tiles and SRAMs excluded (top floorplan stage)
     - 5,304 um2
   * - eight SRAMs (``fakeram_256x64``, 16.72 x 42 um)
     - 5,618 um2
   * - allowance for repair in the center
     - 10%
   * - plain channels, three between the tiles of each half and one beside each side of the center
     - eight, 12 um at most
   * - row height
     - 0.27 um
   * - tile width step, common to the site (0.054 um) and the M5 tracks (0.048 um)
     - 0.432 um
   * - margin around the top's core
     - 1.08 um (four rows)

Let the top's core be ``N`` rows high. The tile has half a row above and below its own rows, so that its outer
rails and their vias stay inside its outline. The top puts the tile's origin on its 0.048 um track grid, which
lifts the tile above the core's bottom edge by up to one track (0.024 um here). A tile of ``N - 1`` rows would be
exactly as tall as the core and would stick out of it by that amount, so the tile takes ``N - 2`` rows and is
one row height shorter than the core. The 0.27 um left over is 0.024 um below the tiles and 0.246 um above them,
less than a row, so no row of the top runs above or below the tile row.

The tile's width then follows from its 58%, and the center gets what the eight tiles and eight channels leave
of the strip. We count the SRAMs in the center as if they were cells at 52%:

.. code-block:: none

   tile height    = (N - 1) x 0.27
   tile width     = 3,753.4 / 0.58 / tile height, rounded up to 0.432 um
   die height     = N x 0.27 + 2 x 1.08
   die width      = 8 x die height
   center width   = die width - 2 x 1.08 - 8 x tile width - 8 x channel
   center area    = center width x N x 0.27  >=  (5,618 + 1.10 x 5,304) / 0.52 = 22,024 um2

A taller core widens the strip by eight times its extra height and narrows the tiles, so the center grows
quickly with ``N``. With 12 um channels the smallest ``N`` that holds the center is 376:

.. list-table::
   :header-rows: 1

   * - ``N``
     - tile (um)
     - center width (um)
     - center area (um2)
     - die (um2)
   * - 375
     - 64.368 x 100.98
     - 214.176
     - 21,685, too small
     - 85,549
   * - 376
     - 63.936 x 101.25
     - 219.792
     - 22,313
     - 85,996

The tile is therefore 63.936 x 101.25 um (374 rows, 6,473.5 um2, 58.0% of its outline) and the top's die is
829.44 x 103.68 um with a core of 827.28 x 101.52 um, as both floorplan stages print them. Counting the
SRAMs as cells leaves room for their halos and for the pin channel between each facing pair, so the center's
own placement density comes out well below 52%.

Narrower channels would give a smaller die. With 10 um channels the same steps give ``N = 372``, a tile of 370
rows and 64.8 um, and a die of 84,214 um2. We keep 12 um because the channels carry the compare nodes, the
broadcast and scan repeaters and the clock tree's branch buffers, and the widest channel costs only about
1,800 um2 (2% of the die). The outline is then the largest that the specification's rules allow, with every
rule at its limit, and the area goals are set from it:

.. list-table::
   :header-rows: 1

   * - level
     - ``die_area_um2`` goal
     - derivation
     - outline now
   * - ``fbc_top``
     - 86,000 um2
     - 829.44 x 103.68 um = 85,996 um2, rounded up
     - 85,996 um2
   * - ``fbc_tile``
     - 6,550 um2
     - 3,755 um2 (synthesis at RTL freeze) / 0.58 = 6,474 um2, plus 1% for the placement grid, rounded up
     - 6,473.5 um2

Measured as :doc:`spec` defines it, the tile on this outline places at 58.4%, with 3,770 um2 of cells on
6,456 um2 of rows after detailed placement (``make tile-place`` at the flow of commit ``7627aa6``). It has not
been routed yet. The center's rows on the 376-row floorplan cover 14,998 um2 once the SRAMs, their halos and
the channels are taken out (grid stage), so even the whole of the top's cells with their 10% (5,834 um2)
would fill only 38.9% of them. The top has not been placed on this outline yet. On the former outline, the center of run p10
placed at 34.5% and routed at 38.9%, and its growth was mostly hold buffers (365 um2) and the clock tree
(277 um2).

The tiles stand in one row, W3 to W0 unrotated and E0 to E3 mirrored (MY), so that every tile's pins face the
center. The core is taller than 90 um, so each SRAM buffer is a pair of columns of two stacked macros, facing
across a 10 um pin channel: the input buffer west of the center's middle under the pixel pins, the decoded-tile
buffer east of it under the sampler pins. Rows keep a 2 um halo around every macro.

.. list-table:: Pins of the top
   :header-rows: 1

   * - group
     - edge and layer
   * - ``pix_*``
     - north, west half, M5
   * - ``smp_*``
     - north, east half, M5
   * - ``enc_axi_*``
     - south, west half, M5
   * - ``dec_axi_*``
     - south, east half, M5
   * - ``clk``, ``rst_n``
     - south, middle, M5
   * - ``apb_*``, ``pclk``, ``presetn``, ``scan_*``, ``test_mode``
     - east, M6

The tile's 306 pins are on M4 along its east edge, every sixth track, in data-flow order from north to south:
the broadcast row and tag, the controls with ``clk`` in the middle, then the results.

Power grid
----------

The tile has M1 and M2 rails and VDD/VSS strap pairs on M5, 0.12 um wide and one pair every 10.368 um, which
are its supply pins. The top has rails in its own rows and M5 straps every 5.4 um over the center and the
channels. Over the whole strip, M8 straps (1.8 um, every 5.76 um for each rail) and M9 straps (2.0 um, every
7.2 um for each rail) carry the macro's supply pins. Over the tiles and the channels M6 and M7 carry no straps,
because the buses over the tiles need them, and the stacks from M8 down to the tiles' M5 straps have at most two
rows of cuts. The center, where no bus crosses, gets M6 and M7 straps with full via arrays. The SRAMs get M5
straps at their supply-pin pitch (0.768 um) and M6 over every fourth pin. On the first grid, most of the
top's 6.90% drop sat in the M8 and M9 mesh and in the SRAMs' two-row stacks (``runs/top_power_grid.rst``).
The tile's own IR analysis is fed where the top's stacks land on its straps
(``scripts/tile_power_sources.py``), and the top's at bumps 50 um apart on each rail
(``scripts/top_power_sources.py``). The specification's 3% is shared as 0.75% in the tile and 2.25% at the top.

Clock tree
----------

Inside the 374-row tile the clock reaches its flops 184.6 to 220.2 ps after the pin at SS (middle 202.4 ps) and
98.4 to 123.0 ps at FF (run t12, ``build/fbc_tile/clock_range.txt``, written by ``flow/tile/clock_range.tcl``). The top's tree therefore reaches each tile's
``clk`` pin that middle ahead of its own registers, so that the two levels' arrivals are centred on each other.

The core clock enters at the south center. A tree of four buffer levels reaches the tile pins: a root at the
middle of the center, one branch buffer on each side in the second channel out, two pair buffers on each side
one channel either side of it, and a leaf in the channel beside each tile's pin. Every pin sees the same cells
over the same kind of wire, so the branches match without tuning, and east and west agree within 2 ps at
both corners (run p12). The chained trunk that it replaced had added about 85 ps a tile once routed (run p10).
The tree's nets are 0.16 um wide on M6 and M7, since the kit's width table has no 0.064 um there. The channels'
flops and clock gates hang on the pair nets. The center's registers are on the tree builder's tree, with
each clock gate, SRAM and channel group padded to the register mean. A shared chain in front of the tree's root
delays all tiles alike. The clock stage balances on placement parasitics, and global route balances again on
its own, since the placement estimate prices clock wire at M5's resistance (``runs/top_closure.rst``).
