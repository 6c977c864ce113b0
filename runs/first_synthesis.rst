First synthesis and the lane count
==================================

The tile was synthesized with both lane counts from the same RTL (flow ``make tile-synth``, yosys with
``read_slang``, LVT at SS, flops mapped to SDFHx1, the kit's clock gates kept). The plan sets ``LANES`` to the
value whose cell count comes nearest 26,000.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - scan flops
     - clock gates
     - cell area (um2)
     - outline at 58% (um)
   * - 4
     - 37,645
     - 4,337
     - 20
     - 5,239.7
     - 99.360 x 90.99
   * - 2
     - 26,399
     - 3,368
     - 16
     - 3,741.6
     - 71.280 x 90.99

Two lanes come within 1.5% of 26,000, so ``LANES = 2`` is set in ``rtl/fbc_pkg.sv`` and the tile is
instantiated with no override. A block then takes eight cycles, and the throughput goal is 16/LANES = 8.0
ready cycles a block. The locked goal of 4.0 is the four-lane figure, so it stands open in ``signoff/pending``
with that reason.

The tile is wider than the plan's 62 um because a flop count of about 3,400 (not 3,000) and the wide
projection and squaring lanes take more area than the estimate of 0.105 um2 a cell allowed.

The top's own logic came to 33,484 cells and 5,172 um2 in its first synthesis (``make top-synth``, tiles as
macros), about twice the plan's 16,000. A synthesis with the hierarchy kept put about 20,600 of them in the
decoder and 2,700 in the register block. The figure is within the 1.5 times the specification's cell limit
allows, and nothing was padded or cut.
