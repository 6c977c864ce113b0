Indexed part-select writes in Yosys
===================================

The first mutant run on the top (``signoff run signoff/fbc_top.toml --only mutants``) stopped before drawing a
mutant, because the workload did not pass on the RTL as Yosys reads it, although every run passed in Verilator:

.. code-block:: none

   fail: sampler, cycle 613: tile 0 beat 0: expected 4aff6bff3ff253ff29d621ff21ce00ff,
                                            seen     4aff6bff3f0000ff29d621ff21ce00ff

After the decoder was mended, the tile's codes showed the same kind of loss in their index field:

.. code-block:: none

   fail: code writes, cycle 640: code 0 (tile 0 block 0): expected 000521cc771a7edf9744f9320f8200ec,
                                                          seen     00000000001a7edf9744f9320f8200ec

Both places wrote a register slice at a variable base inside ``always_ff``
(``held_color1[s][8*phase +: 8] <= ...`` and ``index_block[position * 2 * LANES +: 2 * LANES] <= ...``). A
four-line module elaborated with ``read_slang; proc; opt`` shows the cause: Yosys builds the write mask as
``4'hf << offset`` at the width of the written slice, so every slice above the first keeps its old value.
Synthesis uses the same front end, so the netlist would have carried the fault too.

Both writes became shift registers, since the slices arrive in order, and the tile's one variable-base read
(``partition[position_in * LANES +: LANES]``) became a loop over constant slices. No other variable-base write
is left in ``rtl/``. The tile flow restarted from synthesis on the corrected RTL.
