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
