# masterton-fbc

masterton-fbc is a fixed-rate 4:1 framebuffer compressor for the render output path of a mobile GPU. It takes
32x32 RGBA8 tiles on a 128-bit pixel port, encodes each 4x4 block into a 128-bit code by running eight candidate
encoders side by side and keeping the one with the least squared error, and writes the codes out over AXI4. A
decoder in the same macro reads codes back over AXI4 and streams decoded tiles to the texture sampler. The macro
is hardened in ASAP7 at 1.06 GHz (943 ps) as an 8:1 strip of eight candidate tiles around a center that holds
the top logic and eight 256x64 SRAMs.

![routed top](doc/images/fbc_top_route.png)

*The routed top, 829.44 x 103.68 um: eight tiles in one row with the center between W0 and E0, under the M8 and M9 supply straps (`make top-final`, run p18, the release build). A zoom of the center on M1 to M7 is `doc/images/fbc_top_center.png`, the core clock over the floorplan `doc/images/fbc_top_clock.png`, and the top's static drop on VDD `doc/images/fbc_top_ir_vdd.png`.*

![routed tile](doc/images/fbc_tile_route.png)

*The signed-off candidate tile at the core's height, 63.936 x 101.25 um, with its M5 strap pairs and its pins on the east edge (`make tile-route`, run t10, scaled down; runs t12 and t13 give the same figures).*

**Status: signed off at both levels; release `v1.0` at `acdd396`.** The release build, run p18 with tile
t13, built both levels to GDS from an empty build folder, and `make signoff` from a clean checkout of the
tagged commit ends `every sign-off step passed`: `SIGNOFF PASS fbc_tile` (28 passed), `SIGNOFF PASS fbc_top`
(30 passed) and every own check. `signoff run --release` then passes at both levels, and `make handoff`
wrote the views ("Release 1.0" below says how the build ran). Both acceptance checks are met: flat timing
shows the broadcast and stall paths met into every tile at SS and FF, and the sustained workload with W
ready low a random third of the time is bit-exact at 5.39 ready cycles a block.

What stays open: the tile's Liberty view is optimistic on its boundary paths by up to 45.5 ps on setup and
14.9 ps on hold against flat timing (`make check-boundary`), where the hand-off asks for a few picoseconds;
the top's Liberty views give inconsistent clock tree paths; the top's static drop on VDD is 2.12% against
2.25%; and `scan_en` reaches some flops through a path of 64 repair buffers. Each is under "Release 1.0".

## Targets and results

Figures name the run that gave them; the run records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clock | 943 ps at SS 0.63 V 100 C, 5% OCV, 28 ps setup and 8 ps hold uncertainty | tile: setup +26.2 ps, hold +10.4 ps, both modes, every corner. Top: setup +23.1 ps at SS; functional hold +13.3 ps at FF; shift-mode hold +15.2 ps at SS, +16.7 ps at TT, +13.3 ps at FF. First outline (p10): setup -85.1 ps, shift-mode hold -943.7 ps | `make signoff` in the release build, run p18 with tile t13, at `acdd396` |
| throughput | one block every 16/LANES = 8 cycles; at most 8 W-ready cycles a block with W ready low a third of the time | 5.39 W-ready cycles a block; 64 codes in 512 cycles at full rate | sign-off `bench` of both levels (`test=workload`, `test=full_rate`), run p18 |
| size | tile about 26,000 cells, top about 16,000 plus 8 SRAMs | tile 26,473 synthesized, 28,503 placed and routed; top 34,615 synthesized, 46,619 routed | sign-off `size` and `7_final.rpt` of runs t13 and p18 |
| outline | 8:1 strip; die at most 86,000 um2, tile at most 6,550 um2 | 829.44 x 103.68 um (8.00:1, 85,996 um2), tile 63.936 x 101.25 um (6,473.5 um2) | sign-off `goals` of both levels (runs t13 and p18), `doc/implementation.rst` |
| utilization | tiles 58%, top 52%, as placement densities | tile 58.4% placed, 61.8% routed with the clock tree and hold buffers; center 34.3% placed, 39.7% routed (runs t13 and p18) | `make check-floorplan-final` (`scripts/check_floorplan.py` on `5_place.odb` and `7_final.odb`) |
| channels | at most 12 um | 11.99 um, a whole number of sites (run p18) | `make check-floorplan-final` |
| layers | tile M1 to M5, top M1 to M7, M8 and M9 for power | tile signals M2 to M5, supply pins M5; top signals M2 to M7 with no signal net above M7, supplies up to M9 (run p18) | sign-off `routing` of both levels; `make check-floorplan-final` |
| Vt | SLVT at most 32% of cells | tile 0.6%, top 0.3%, whole macro 0.6% | `make check-targets` on runs t13 and p18 |
| skew | 100 ps across the hierarchy | 54.7 ps at SS (500.9 to 555.6 ps) and 60.5 ps at FF over 33,993 clock pins of the top and all eight tiles (run p18 with t13); tile alone 33.8 ps; 318.0 ps on the first outline's chained trunk (run p10) | `make check-skew` |
| static IR | 3% per rail (0.75% tile, 2.25% top) | tile 0.366% on VDD and 0.390% on VSS (run t13); top 2.12% on VDD and 1.78% on VSS (run p18), both worst at an SRAM clock leaf; sum 2.51% | tile and top sign-off `ir`; `make check-targets` |
| DRC, LVS | kit deck, no new rule class | tile: both pass; top: LVS passes (traced to the cells' pins, SRAMs as black boxes), sign-off DRC passes on 183 of 913 windows, 0 router markers (run p18) | tile and top sign-off |
| acceptance: flat timing | broadcast and stall paths met at SS and FF across the hierarchy | met into every tile: broadcast setup at least 374.4 ps (SS) and hold at least 33.0 ps (FF); stall setup at least 288.5 ps and hold at least 80.5 ps; the whole check passes in both modes at both corners, with no pin over the kit's slew or capacitance limit | `make check-flat-timing` on run p18 with t13 |
| acceptance: sustained workload | W ready low a random third of cycles, bit-exact, at most 8.0 ready cycles a block | bit-exact, 5.39 ready cycles a block | sign-off `bench` (`test=workload`) of both levels, run p18 |
| coverage | 90% lines and branches | top 100% and 100% (800 lines, 391 branches); tile 100% and 100% (159 lines, 70 branches) | sign-off `coverage`, run p18 |
| mutants | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20 (seed 1), 30 of 30 and 20 of 20 (seed 2); tile 29 of 30 and 19 of 20 | `signoff --only mutants`, `runs/mutants.rst` |

## Release 1.0

`v1.0` is commit `acdd396`. Its release build is run p18 with tile t13 (`runs/top_closure.rst`, "Run p18:
the release build"), in one build folder that was empty at the start, each step from a fresh clone:

1. `make signoff` at `56b6db0` built both levels to GDS (tile 30 minutes, top 2 h 32 min) and passed the
   tile's sign-off, but the top's sign-off stopped: the tile's typical view that `signoff/fbc_top.toml`
   reads was built only by `make handoff`.
2. `acdd396` adds that view to the target and changes no file that a stage hashes. `make signoff` at
   `acdd396` on the same folder ran no stage again by content (the via, names and GDS steps, whose rules
   follow file dates, were rewritten from the same final databases) and ended `every sign-off step passed`:

   | step | verdict |
   |---|---|
   | `signoff run signoff/fbc_tile.toml -j 4` | `SIGNOFF PASS fbc_tile: 28 passed` |
   | `signoff run signoff/fbc_top.toml -j 8` | `SIGNOFF PASS fbc_top: 30 passed` |
   | `make check-scan`, `check-reset-x`, `check-flat-timing`, `check-skew`, `check-targets`, `check-floorplan-final` | all pass |

3. `signoff run signoff/fbc_tile.toml --release` ends `SIGNOFF PASS fbc_tile: 28 passed` and
   `signoff run signoff/fbc_top.toml --release` ends `SIGNOFF PASS fbc_top: 30 passed`, each record check
   within 2% of `runs/signoff.csv` on every figure. Then `make handoff` wrote GDS, LEF, Liberty at SS, TT and
   FF, netlist, SPEF and the stand-alone SDC of both levels into `build/handoff/`.

Changed since p17: the ECO stage holds the tiles' input pins to the kit's 320 ps slew limit, which their
Liberty view leaves out (p17's flat design had 9 pins inside W1 to W3 over it, up to 586 ps, that neither
level's sign-off listed), and `make check-flat-timing` now counts slew and capacitance over the kit's limits
in the flat design; it fails on p17 and passes on p18.

Nothing is on `signoff/pending`. Still open, with figure and cause:

| item | figure | cause |
|---|---|---|
| The tile's Liberty view against flat timing on the paths across the tile's pins (`make check-boundary`) | optimistic by up to 45.5 ps on setup (E3's broadcast, SS) and 14.9 ps on hold, where the hand-off asks for a few picoseconds; no path that the view meets misses flat | The views give each input one setup and one hold value, taken with a sharp edge at the pin, and the broadcast nets reach the tiles with edges of up to the kit's 320 ps limit. On p17, with edges of up to 586 ps, it was 83.2 ps. |
| The top's Liberty clock tree paths | at FF `min_clock_tree_path` 264.8 ps against `max_clock_tree_path` 206.2 ps; `pclk` has none | As read in the writer's public source: it writes only the part of the latest sink's latency up to that sink's pin, so a tile flop's own clock tree (128.4 ps at FF) is left out. Not checked against the installed writer. The integration notes give the insertion table to balance against. |
| Static IR drop of the top on VDD | 2.12% against 2.25% (0.41 points above p13's with the same grid) | Worst at the SRAM clock leaf `clk_sram_0`; the share of the 6,867 hold buffers in the center was not read. |
| `scan_en` | reaches some top flops through 64 repair buffers in one path | Repair buffered one path across the die rather than a tree; it is timed and met (shift-mode setup +4.3 ns). |
| `test_mode` into W3 and W2 | 348.2 and 326.7 ps edges in the ECO stage's count, over the kit's 320 ps | `test_mode` is held constant in every mode and `repair_design` passes constant nets by; sign-off and flat timing hold it, and count no miss. |
| SRAM figures | power, current and IR drop | `fakeram_256x64` has a typical view only; these are estimates. |
| Repeated code in the flow | listed under "Building" | an edit would rebuild the runs that the records name. |

## RTL freeze

The RTL is frozen at commit `ca58752`, after the last changes that the runs called for (the slice writes that
Yosys elaborated wrongly, the decoder's AR path, the stall copies' reset, the configuration capture and the
tile's pipeline numbering). From here an RTL change needs a reason from a report, a review or a failing test,
written in its commit. Three such changes have been made: `25e6490` (the four-state check would not compile),
`d8a28e2` (frames and the tile index, from a second review of the plan) and `6d55e4a` (the top's `scan_in`
ports drive the tiles' `scan_in` pins, so the equivalence check can name them).

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the bit-exact encoding, code layout, selection and throughput |
| [doc/interface.rst](doc/interface.rst) | ports, APB registers, AXI4 rules and what a reset of each domain does |
| [doc/implementation.rst](doc/implementation.rst) | pipeline, stall, clocks, floorplan, budgets |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide: resets of the link partners, port timing, power, scan |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the runs that cover them |
| [runs/runs.rst](runs/runs.rst) | the table of runs and a record of each run that decided something |

## Tools

The flow needs these tools on the PATH: `signoff` (the sign-off command, which judges both levels), `yosys`
with `read_slang`, `openroad`, `sta`, `verilator`, `iverilog`, `klayout` and `python3` with pytest. The ASAP7
platform is read at run time from `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`). Nothing of the kit
is copied into the repository.

## Test command

```
bash .ci/run
```

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the tile's flow
through global placement, `signoff run --early` on both levels and the floorplan check (`make ci`).

## Building

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator, results in `build/sim/` |
| `make cases` | test vectors from the reference model (`tests/gen_cases.py`) |
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level |
| `make tile-final`, `make top-final` | scan, clock tree, routing, fill and GDS of a level |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on the tile and the top and the project's own checks, in four phases: the tile; the tile's sign-off beside the top's stages; the top's sign-off beside the checks on the final databases; the checks that read the top's sign-off output |
| `make check-scan`, `check-reset-x`, `check-flat-timing`, `check-skew`, `check-targets`, `check-floorplan-final` | the project's own checks on the final databases (`scripts/checks.mk`); `make signoff` runs them all |
| `make check-boundary` | the tile's Liberty view against the flat tile on every path across the tile's ports, at SS and FF (`scripts/boundary_check.tcl`) |
| `make pin-tables`, `make ir-map`, `make top-clock-picture` | the pin tables `doc/pins_*.csv`, the top's VDD drop map from its sign-off run, and the clock nets over the floorplan |
| `make handoff-sdc` | the stand-alone SDC of each level, mode and corner (`scripts/handoff_sdc.tcl`) into `build/handoff/` |
| `make handoff` | both levels to GDS, then the views for chip integration into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the stand-alone SDC |

Each stage saves a database under `build/<level>/` and reruns only when the content of its inputs changes.
`build/` is not part of the repository.

`duplicates` still finds repeated blocks in the flow scripts, left as they are because every stage hashes its
scripts and an edit would rebuild the runs that the records name (t13 and p18, the release build) from that stage on:
the global routing set-up in `flow/common/global_route.tcl` and `flow/top/global_route.tcl`, the walk below a
clock net in `flow/top/clock_balance.tcl` and `flow/top/cts.tcl`, the chain order in
`flow/common/scan_stitch.py` and `flow/top/scan.py`, the placement settings in `flow/common/global_place.tcl`
and `flow/top/global_place.tcl`, two loops of `flow/top/cts.tcl`, and the repair sequence shared by the
placement, clock and route stages. The timing scripts under `scripts/` share `scripts/sta_common.tcl`.
