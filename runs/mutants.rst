Mutants and coverage
====================

``signoff run signoff/fbc_top.toml --only mutants`` draws 30 mutants over all modules and 20 in control logic.
The first passing draw left three survivors, all in the tiles:

.. code-block:: none

   survivor 4 (all): rtl/fbc_clock_gate.sv:9: ... test_enable inverted at pin SE of
                     u_tile_w3.u_endpoints.g_gate[3].u_gate.u_icg
   survivor 13 (all): rtl/fbc_tile_lane.sv:80: 'projection > $signed({1'b0, subset_threshold[0]})'
                      stuck at 1, in the logic of u_tile_w2.g_lane[0].u_lane.index
   survivor 108 (control): rtl/fbc_tile.sv:103: u_tile_e2.u_code_gate.enable stuck at 1

Survivors 4 and 108 clock a tile register group during a stall. Random W back-pressure never exposed them,
because a stall starts only in the cycle after a code enters the FIFO, and with blocks back to back every stall
then finds the tiles in the same state (218 stall starts in one probe run, all in that state). Only a gap of one
to seven cycles in the block stream moves later blocks against it. The run ``test=stalls`` makes those gaps on
purpose: every candidate is enabled alone, W ready is paced so that the pipeline runs to one code and stalls
again, and each tile's last beat is released at a chosen offset. Both mutants now fail that run. A second draw
(``--seed 2``) left two more, a pixel entry clocked on the falling edge and a stale valid after a short reset,
and the pixel inputs now change late in the cycle and the core-reset runs add a four-cycle reset with blocks in
flight.

.. list-table:: Final draws
   :header-rows: 1

   * - draw
     - all modules
     - control
     - survivors
   * - seed 1
     - 28 of 30
     - 20 of 20
     - 12, 15
   * - seed 2
     - 30 of 30
     - 20 of 20
     - none

The two survivors of seed 1 cannot change a port:

- 12 is survivor 13 above, renumbered. ``u_tile_w2`` is the planar candidate, whose rebuilt pixel is the plane
  value and whose code carries ``V`` where the indices would be, so the index never reaches an output. The
  proof ran out of time on the whole design.
- 15 holds the stall copy of the center compare node at 0. A stall starts one cycle after a code write and
  results come at least eight cycles apart, so the level-2 and center registers are empty whenever the
  pipeline is stalled. A probe over 7,863 stall cycles (``stalls`` and the three ``backpressure`` runs) found
  none with a valid result there. That node's stall hold does no work at the two-lane rate.

Coverage over all runs is 99.9% of lines (728 of 729) and 99.7% of branches (358 of 359) at the top and 100% in
the tile. The one excluded item is the default of the APB write decode in ``fbc_apb_slave``, which a write
reaches only at the four writable offsets, each with its own case item.

The tile's own draw (``signoff run signoff/fbc_tile.toml --only mutants``) first left two survivors in its
control logic: a tile result valid not cleared by the reset, and a reset during a stall that does not open one
delay-line clock gate. The core-reset runs now also reset the core while the pipeline is stalled with a block
in every stage, and at each cycle of a block as its code leaves, and then check every code and address from
tile index 0. The first survivor fails both seeds. After the pipeline arrays were renumbered, the draw gave 29
of 30 and 19 of 20, with two survivors that cannot reach a port:

- the reset term of ``g_delay_gate[1]`` stuck at 0. The reset clears every valid bit of the control pipeline,
  so the beats it leaves behind in the delay line belong to no block, and the tiles then receive only whole
  blocks from beat 0. A probe compared every output of the top cycle by cycle with and without the mutant over
  about 75,000 cycles (both core-reset seeds, ``stalls`` and ``backpressure``) and found them equal.
- the constant ``8'hff`` of ``masked_low`` in ``fbc_tile_fit`` becoming ``8'hfe``. It can only turn a subset's
  low end from 255 into 254. Candidate 0 never masks subset 0, and every other use passes the quantizer, where
  ``q(254) = q(255) = 31``.

The same runs showed that a core reset only one cycle long lets a stale code out, because the tiles leave
reset one cycle after the top. The interface now requires each reset to stay low for at least two cycles.
