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

The encoder and decoder frames changed the control draw of seed 1, which then left two new survivors. Survivor 91
loses bit 8 of ``DEC_COUNT`` when a start loads the decoder's remaining tile count, and survivor 92 loses the
reset of one valid bit in the control pipeline of ``u_tile_e3``. No run had a decoder frame of more than 256
tiles that ran to its end. The ``stalls`` run now reads a frame of 258 tiles beside its encoder traffic, holds
the sampler at a tile boundary twice to check ``DEC_TILES`` and ``DEC_OPEN``, checks that exactly 258 tiles
were requested, and ends with a decoder frame of no tiles. With survivor 91 the frame closes after two tiles, and
the run fails at its first status check. The decoder frame ends shortly after the encoder's last tile, so the run
grew by about 3,500 cycles to 68,339, and all twelve runs together took 6.4 s.

.. list-table:: Final draws
   :header-rows: 1

   * - draw
     - all modules
     - control
     - survivors
   * - seed 1
     - 28 of 30
     - 19 of 20
     - 12, 15, 92
   * - seed 2
     - 30 of 30
     - 20 of 20
     - none

The three survivors of seed 1 cannot change a port:

- 12 is survivor 13 above, renumbered. ``u_tile_w2`` is the planar candidate, whose rebuilt pixel is the plane
  value and whose code carries ``V`` where the indices would be, so the index never reaches an output. The
  proof ran out of time on the whole design.
- 15 holds the stall copy of the center compare node at 0. A stall starts one cycle after a code write and
  results come at least eight cycles apart, so the level-2 and center registers are empty whenever the
  pipeline is stalled. A probe over 7,863 stall cycles (``stalls`` and the three ``backpressure`` runs) found
  none with a valid result there. That node's stall hold does no work at the two-lane rate.
- 92 drops the reset of ``valid[13]`` in the control pipeline of ``u_tile_e3``. Yosys names the tile's ``rst``
  net after lane 0, but the bit is not in a lane. At the first reset edge ``valid[13]`` loads ``valid[12]``,
  which that edge clears, so the second edge clears ``valid[13]``. A ``rst_n`` pulse of the minimum two cycles
  is sampled low at two edges, and the tiles' registered copy of the core reset then holds their ``rst`` for
  two edges, with their clock gates open. The only load of ``valid[13]`` is ``valid[14]``, which is cleared at
  both edges and takes the cleared bit after them. Only a reset of one edge could let the bit out, and that
  already lets a stale code out without the mutant. A probe compared every output of the top cycle by cycle
  with and without the mutant over both ``core_reset`` seeds (15,741 and 16,314 cycles) and found them equal.

Coverage over all runs is 100% of lines (800 of 800) and of branches (391 of 391) at the top and 100% in the
tile. The one excluded item is the default of the APB write decode in ``fbc_apb_slave``, which a write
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
