Configuration capture with two lanes
====================================

With ``LANES = 2`` the run ``+test=config`` failed:

.. code-block:: none

   fail: code writes, cycle 1662: code 128 (tile 2 block 0): expected 00000002cf12cab7fffffff800000000,
                                                              seen     000000000007f807f8000007fffff801

The trace showed tile 2's first beat accepted at cycle 857 with ``CAND_EN`` = 0x01 in the core, the next write
(``CAND_EN`` = 0x02, meant for tile 3) in the core from cycle 885, and the beat written into its slot at cycle
1114, where the slot latched the live configuration. With two lanes a beat can wait 257 cycles in the pin
register while both slots are busy, longer than the 40 ``pclk`` cycles in which a write reaches the core, so a
write made after the beat was accepted reached the tile. With four lanes the beat is written one cycle after it
is accepted, which is why the run had passed.

The interface fixes the configuration at the first accepted beat. Each pin entry now keeps the enables and the
base in effect when it loads, and the slot takes them from the tile's first beat. After the change every run
passed (``make sim``), ``config`` included.
