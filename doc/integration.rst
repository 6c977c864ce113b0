Integration notes
=================

The macro is one instance per render output slice. It sits in an 8:1 strip between its two neighbours, with
the render back-end on the north long edge, the fabric to the L2 slice on the south long edge and the APB bus on
the east edge. This page lists what the chip around it must provide.

Pins
----

The pin tables list every signal pin with its edge, layer and center, and each supply net with its layers
and extent: ``doc/pins_fbc_top.csv`` (run p13) and ``doc/pins_fbc_tile.csv`` (run t10). Both are written by
``make pin-tables`` (``scripts/pin_table.py``) from the final databases. The top's signal pins are on M5 on the
north (262) and south (396) edges and on M6 on the east edge (117); its supply pins are M9 straps.

Clocks and resets
-----------------

``clk`` (943 ps) enters at the south center and ``pclk`` (5 ns) on the east edge. The two are asynchronous.
Inside the macro only request and acknowledge bits cross between them, through two-flop synchronizers, and data
crosses only while a handshake holds it still, so no relation between the clocks is needed. In scan shift both ``scan_en`` and ``test_mode`` are 1, ``pclk`` is replaced by ``clk`` inside
the macro and shifting runs at 100 MHz.

``rst_n`` must also reset the pixel source, the sampler and both AXI4 partners. It is the ARESETn of both AXI4
ports, so a core reset in mid-traffic abandons open bursts on both sides, as AXI4 defines. ``presetn`` resets
only the register block. Both clocks must run while their reset is low, since the resets are synchronized and
then synchronous. The reset sequence for software is in :doc:`interface` ("Resets").

Port timing
-----------

The budgets below are the delays outside the macro, counted from the mean clock arrival at the port registers.
Outputs come from flops, and valid and data inputs go straight into flops. The ready inputs drive their output
register's enable and FIFO pop in the same cycle, so they are the tightest inputs.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - outside delay (``func``)
   * - ``pix_*``
     - north, west half
     - 380 ps in and out
   * - ``smp_*``
     - north, east half
     - 380 ps in and out
   * - ``enc_axi_*``
     - south, west half
     - 470 ps in and out
   * - ``dec_axi_*``
     - south, east half
     - 470 ps in and out
   * - ``apb_*``
     - east
     - 2.5 ns (50% of ``pclk``) in and out
   * - ``scan_*``, ``test_mode``
     - east
     - shift mode only

Every input is assumed driven by a BUFx2 and every output loaded with 5 fF. Hold is checked with a minimum
outside delay of zero.

Power
-----

The macro's supply pins are its M9 straps (VDD and VSS). M8 and M9 carry the grid over the whole strip, with
stacked vias down to the tiles' M5 straps and the SRAMs' M4 pins. The specification's static drop of 3% is
shared out as 2.25% for the top and 0.75% inside a tile, since the two drops add. Each SRAM is counted at 3 mW
on top of its Liberty power. The chip's bumps or straps that feed the macro must land on the M9 straps.

Scan
----

The macro has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chain ``i`` runs through one sixteenth of
the top's flops and then through chain ``i mod 2`` of tile ``i div 2``. Every flop is an SDFHx1, whose only
output is QN, so data inverts at every stage. Clock gates take ``scan_en`` on their test enable.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF, Liberty (SS, TT and FF, each from a session with one corner), the
scan-inserted netlist, the SPEF and the SDC of both levels into ``build/handoff/``. The SRAM macros are the
kit's ``fakeram_256x64``, whose Liberty is typical only. Figures that rest on that model are estimates.
