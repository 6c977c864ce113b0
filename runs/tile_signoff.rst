Tile sign-off
=============

The tile built with the second power grid (run t7 in :doc:`runs`, see :doc:`tile_power_grid`) was judged by
``signoff run signoff/fbc_tile.toml -j 4 --record`` at the flow of commit ``c2d167a`` and the RTL of
``74b0eff`` (the tile's RTL is that of ``25e6490``).

The first run ended ``SIGNOFF FAIL fbc_tile`` with 25 checks passed and ir and record failed, both only because
their pending rows no longer covered a failure (``nothing fails under the pending row``). With the rows removed,
the second run gave:

.. code-block:: none

   SIGNOFF PASS fbc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (t5)
     - this run (t7)
   * - setup slack at SS
     - +28.0 ps
     - +29.5 ps
   * - hold slack at FF
     - +9.8 ps
     - +10.1 ps
   * - static IR drop (VDD, fed at the top's M8 landings)
     - 0.954%
     - 0.488%
   * - DRC
     - 149 V0.M1.AUX.3
     - passed
   * - clock latency, skew, slew
     - 200.4 ps, 53.5 ps, 38.0 ps
     - 195.1 ps, 49.6 ps, 28.3 ps
   * - placed cells, utilization
     - 30,206, 64.0%
     - 30,205, 64.1%
   * - power at TT
     - not recorded
     - 11.56 mW

``runs/signoff.csv`` holds the figures that the run wrote with ``--record``. The rtl check notes that 498 of
10,447 compare points rest on 20,000 random cycles instead of a proof, all of them in the lanes' error sums.
