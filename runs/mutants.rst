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

Release 1.2
-----------

Release 1.2's reset synchronizer and bench leave four survivors in the tile's draw (seed 1), two of them new.
The draw still passes its bars of 26 and 14::

   $ signoff run signoff/fbc_tile.toml --only mutants -j 3 --out FOLDER
   PASS  mutants      2 of 2 items passed, 229 s
           note: survivor 31 (all): rtl/fbc_tile_fit.sv:40: bit 0 of a constant inverted in 'int'(subset[l]) == s ? beat[l][c] : 8'hff', in the logic of u_fit.masked_low (Yosys's $mux, pin A, bit 0 of 8)
           note: survivor 94 (control): rtl/fbc_tile.sv:308: '!rst' stuck at 1, in the logic of res_valid
           note: survivor 95 (control): rtl/fbc_tile.sv:169: g_lane[0].u_lane.rst stuck at 0 in '!stall || rst', in the logic of g_delay_gate[1].u_gate.enable
           note: survivor 107 (control): rtl/fbc_tile.sv:156: valid[16] stuck at 1

31 and 95 are the two survivors described above. 94 and 107 were caught before release 1.2, when the top took
a core reset only from the third edge after ``rst_n`` fell. The draw's own proof works on the tile alone, with
free inputs, and finds that both change the tile's ports. At the top, neither can change a port under the
interface rules (each reset low for at least two edges, partners reset by ``rst_n`` itself), so the bench is
unchanged:

- 94 lets ``res_valid`` load ``result_load`` at a tile reset edge. The first reset edge clears the control
  pipeline, so the two differ only for one cycle after that edge, and only when a result was due at it. The
  tiles take the reset one edge after the top, so the level-1 compare nodes sample the extra valid at the
  top's third edge in reset. The top stays in reset to the second edge after ``rst_n`` rises, which is at
  least its fourth, and the reset opens the nodes' valid clock gates, so the extra valid is cleared there.
- 107 is labelled by its bit in the flattened net ``valid``, where stage 18 is bit 0. Bit 16 is the output of
  stage 2 (the register that Yosys names ``$driver$valid[2]``), so the mutant holds ``valid[2]`` high and
  ``valid[3]`` loads 1 at every edge out of reset. Idle beats carry an empty tag (position 0, every candidate
  enable clear). They now pass as valid and shift into the index collection ahead of a block, whose own
  eight beats then fill it, but they load no endpoint, code or result. A beat that a reset left
  behind becomes valid only when it sits in stages 0 to 2 at the tiles' first edge out of reset. Those stages
  then hold tags that the launch registers sent at least two edges after they were cleared, and those tags
  are empty.

To show this, scratch copies of the RTL were built outside the project, each with one mutant applied
(94, 107 and also 95), and a second build with the draw's own mutated tile netlist, selected by
``+signoff_mutant``. A probe bound into the bench wrote every output of ``fbc_top`` at every ``clk`` and
``pclk`` edge. The twelve bench runs and the three that release 1.2 left out (``core_reset +seed=2``,
``backpressure +seed=1`` and ``+seed=3``) ran, each from zeros and from all ones (``+verilator+rand+reset+1``, as
the draw runs them). Every run passed, and for each mutant in both builds every output was equal to the
unmutated design at every sample.

.. list-table:: Cycle-by-cycle comparison of the top's outputs, for each start
   :header-rows: 1

   * - mutant
     - runs
     - ``clk`` edges
     - ``pclk`` edges
     - samples that differ
   * - 94, 95, 107 (RTL copy and draw netlist)
     - 15
     - 581,136
     - 109,604
     - 0

The same probe shows that the mutants act inside the tiles. With 94, the tiles' ``res_valid`` differs in one
cycle of each ``core_reset`` seed, at the one reset of 28 that comes while a result is due (and at power-on
from all ones). With 107, ``valid[3]`` differs in 306,510 of the 353,583 cycles of ``status_reset`` alone,
while no tile's ``res_valid`` and no code or error of ``u_tile_w3`` or ``u_tile_e3`` differs. A second probe
on the unmutated design looked at ``u_tile_w3`` at its reset edges. In each ``core_reset`` seed, 27 of its 28
resets began with a block's last beat in stages 0 to 12, and in every run stages 0 to 2 held empty tags at
every release. The one exception is the power-on release from all ones, which comes before the power-on reset
has acted. The tiles' reset copy starts high there and falls for one edge, and the tiles are back in reset at
the next edge, so ``valid[4]`` loads 0 and the beat is dropped.

The top's draw on the same bench is unchanged::

   $ signoff run signoff/fbc_top.toml --only bench,mutants,coverage -j 3 --out FOLDER
   PASS  bench        16 of 16 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  mutants      2 of 2 items passed, 674 s
           note: survivor 12 (all): rtl/fbc_tile_lane.sv:80: 'projection > $signed({1'b0, subset_threshold[0]})' stuck at 1, in the logic of u_tile_w2.g_lane[0].u_lane.index
           note: survivor 15 (all): rtl/fbc_stall_ctrl.sv:34: u_stall_ctrl.stall_copy[16] stuck at 0

Its coverage is 100% of lines and branches, and the twelve runs take 11.0 s in its RTL simulation.

.. list-table:: Release 1.2 draws, seed 1
   :header-rows: 1

   * - draw
     - all modules
     - control
     - survivors
   * - tile
     - 29 of 30
     - 17 of 20
     - 31, 94, 95, 107
   * - top
     - 28 of 30
     - 20 of 20
     - 12, 15

No new test was needed, so the figures are the same before and after this analysis. Not run: the earlier
bench that caught 94 and 107, a seed other than 1, gate-level or four-state simulations of the mutants, and a
reset whose fall some registers take one edge late, which a zero-delay simulation cannot show. For that case the
record rests on reasoning only: the release is synchronous, and only the first edge in
reset of the compare nodes, the launch registers or the tiles' reset copy can move, by one edge at most.
