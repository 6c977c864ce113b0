# masterton-fbc

masterton-fbc is a fixed-rate 4:1 framebuffer compressor for the render output path of a mobile GPU. It takes
32x32 RGBA8 tiles on a 128-bit pixel port, encodes each 4x4 block into a 128-bit code by running eight candidate
encoders side by side and keeping the one with the least squared error, and writes the codes out over AXI4. A
decoder in the same macro reads codes back over AXI4 and streams decoded tiles to the texture sampler. The macro
is hardened in ASAP7 at 1.06 GHz (943 ps) as an 8:1 strip of eight candidate tiles around a center that holds
the top logic and eight 256x64 SRAMs.

![routed top](doc/images/fbc_top_route.png)

*The routed top, 829.44 x 103.68 um: eight tiles in one row with the center between W0 and E0, under the M8 and M9 supply straps (`make top-final`, run p23, the build of release 1.2.1). A zoom of the center on M1 to M7 is `doc/images/fbc_top_center.png` (p23), and the core clock over the floorplan `doc/images/fbc_top_clock.png` and the top's static drop on VDD `doc/images/fbc_top_ir_vdd.png` are from run p20.*

![routed tile](doc/images/fbc_tile_route.png)

*The signed-off candidate tile at the core's height, 63.936 x 101.25 um, with its M5 strap pairs and its pins on the east edge (`make tile-route`, run t10, scaled down; runs t12 and t13 give the same figures).*

**Status: release 1.2.1 is signed off.** It is release 1.2 with its reset pins timed from the pin. Its top (run
p23 with tile t15) passes `signoff run signoff/fbc_top.toml --release` (`SIGNOFF PASS fbc_top: 30 passed`),
its tile `SIGNOFF PASS fbc_tile: 28 passed` with `--release`, every own check passes, all eight view checks
pass, and `make handoff` wrote its files (section "Release 1.2.1"). `make signoff` from an empty folder has
not been run at this commit. Releases 1.0, 1.0.1 and 1.1 carry the two faults that release 1.2 mends. The
targets table gives release 1.2.1 (run p23 with tile t15) except where a row names another run.

## Targets and results

Figures name the run that gave them; the run records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clock | 943 ps at SS 0.63 V 100 C, 5% OCV, 28 ps setup and 8 ps hold uncertainty | tile: setup +26.2 ps, hold +10.4 ps, both modes, every corner. Top: setup +13.2 ps at SS; functional hold +12.6 ps at FF; shift-mode hold +16.6 ps at SS, +15.3 ps at TT, +12.6 ps at FF. First outline (p10): setup -85.1 ps, shift-mode hold -943.7 ps | sign-off of run p23 with tile t15, both with `--release` (`runs/release_1_2_1.rst`) |
| throughput | one block every 16/LANES = 8 cycles; at most 8 W-ready cycles a block with W ready low a third of the time | 5.39 W-ready cycles a block (tile), 5.4 in the top's figures; 64 codes in 512 cycles at full rate | sign-off `bench` of both levels (`test=workload`, `test=full_rate`), runs t15 and p23 |
| size | tile about 26,000 cells, top about 16,000 plus 8 SRAMs | tile 26,473 synthesized, 28,503 placed and routed; top 34,645 synthesized, 46,677 routed | sign-off `size` and `7_final.rpt` of runs t15 and p23 |
| outline | 8:1 strip; die at most 86,000 um2, tile at most 6,550 um2 | 829.44 x 103.68 um (8.00:1, 85,996 um2), tile 63.936 x 101.25 um (6,473.5 um2) | sign-off `goals` of both levels (runs t15 and p23), `doc/implementation.rst` |
| utilization | tiles 58%, top 52%, as placement densities | tile 58.4% placed, 61.8% routed with the clock tree and hold buffers; center 34.3% placed, 39.7% routed (runs t15 and p23) | `make check-floorplan-final` (`scripts/check_floorplan.py` on `5_place.odb` and `7_final.odb`) |
| channels | at most 12 um | 11.99 um, a whole number of sites (run p23) | `make check-floorplan-final` |
| layers | tile M1 to M5, top M1 to M7, M8 and M9 for power | tile signals M2 to M5, supply pins M5; top signals M2 to M7 with no signal net above M7, supplies up to M9 (run p23) | sign-off `routing` of both levels; `make check-floorplan-final` |
| Vt | SLVT at most 32% of cells | tile 0.6%, top 0.3%, whole macro 0.6% | `make check-targets` on runs t15 and p23 |
| skew | 100 ps across the hierarchy | 68.1 ps at SS (497.6 to 565.7 ps) and 54.9 ps at FF over 33,998 clock pins of the top and all eight tiles (run p23 with t15; p20: 61.7 and 57.9 ps); tile alone 33.8 ps; 318.0 ps on the first outline's chained trunk (run p10) | `make check-skew` |
| static IR | 3% per rail (0.75% tile, 2.25% top) | tile 0.366% on VDD and 0.390% on VSS (run t13); top 2.05% on VDD and 1.78% on VSS (run p23; p20: 1.94% and 2.02%); sum 2.44% | tile and top sign-off `ir`; `make check-targets` |
| DRC, LVS | kit deck, no new rule class | tile: both pass; top: LVS passes (traced to the cells' pins, SRAMs as black boxes), sign-off DRC passes on 183 of 913 windows, 0 router markers, 0 routing violations (run p23) | tile and top sign-off |
| acceptance: flat timing | broadcast and stall paths met at SS and FF across the hierarchy | met into every tile: broadcast setup at least 360.5 ps (SS) and hold at least 36.6 ps (FF); stall setup at least 360.9 ps and hold at least 75.7 ps; reset entry of `rst_n` +250.3 ps at SS; the whole check passes in both modes at both corners, with no pin over the kit's slew or capacitance limit | `make check-flat-timing` on run p23 with t15 |
| acceptance: sustained workload | W ready low a random third of cycles, bit-exact, at most 8.0 ready cycles a block | bit-exact, 5.39 ready cycles a block (tile), 5.4 in the top's figures | sign-off `bench` (`test=workload`) of both levels, runs t15 and p23 |
| coverage | 90% lines and branches | top 100% and 100% (826 lines, 406 branches); tile 100% and 100% (159 lines, 70 branches) | sign-off `coverage`, runs t15 and p23 |
| timing views | a view is never optimistic by more than 5 ps against flat timing, nor pessimistic by more than 25 ps; clock tree paths within 5 ps of the skew check's range, min not above max | tile, both modes, SS and FF: -0.8 to +1.7 ps, tree paths within 3.9 ps; tile inside the top: -0.8 to +1.7 ps; top, both modes: -8.4 to +3.8 ps on setup and -9.2 to +3.3 ps on hold, tree paths within 3.1 ps; every view passes. Release 1.0's method: up to 503 ps, and `min` above `max` at FF | `make check-views` and `make check-boundary` on run p23 with t15 |
| mutants | 26 of 30, 14 of 20 | top 28 of 30 and 20 of 20; tile 29 of 30 and 17 of 20 (runs t15 and p23; earlier draws in `runs/mutants.rst`) | `signoff --only mutants`, `runs/mutants.rst` |

## Releases

| release | commit | build | verdicts |
|---|---|---|---|
| 1.0 | `acdd396` | run p18 with tile t13 | `SIGNOFF PASS fbc_tile` (28 passed), `SIGNOFF PASS fbc_top` (30 passed), every own check; `--release` passes at both levels |
| 1.0.1 | `a348c8b` | run p20 with tile t14 | `SIGNOFF PASS fbc_tile` (28 passed with `--release`), `SIGNOFF PASS fbc_top` (29 passed with `--record`, 30 with `--release`); every own check; every view check; `make signoff` on the build folder: every step passed |
| 1.0.1 | `a348c8b` (checkout `e34245a`, records after it) | run p21: `make signoff` from an empty build folder | `SIGNOFF PASS fbc_tile` (28 passed), `SIGNOFF PASS fbc_top` (30 passed), every own check, all eight view checks: `every sign-off step passed`; the top's final database, netlist and DEF equal p20's byte for byte, and every figure of the top's `report.json` is equal |
| 1.1 | not released (ECO at `cbde134`) | run e2 on p20's final top | `SIGNOFF FAIL fbc_top_eco: 27 passed; failed: drc, clocks, levels, record`; superseded by release 1.2 |
| 1.2 | `8cfddaf` (records after it) | run p22 with tile t15, from an empty build folder | `SIGNOFF PASS fbc_tile` (28 passed), top `SIGNOFF PASS fbc_top: 29 passed` with `--record`; own checks pass except `check-flat-timing` (reset entry at SS); `--release` and `make handoff` not run; superseded by release 1.2.1 |
| 1.2.1 | `587f23d` (records after it) | run p23 with tile t15, from the floorplan in p22's folder | `SIGNOFF PASS fbc_tile` (28 passed) and `SIGNOFF PASS fbc_top` (30 passed), both with `--release`; every own check; all eight view checks; `make handoff` |

The tags of these commits do not reach the landed repository, so each release is named by its commit.
`acdd396` still rebuilds p18: the flow it holds is unchanged by the later commits, which sit beside it in
the history. Each later release is built from the flow at its own commit.

## Release 1.2.1

Release 1.2.1 is release 1.2 with the reset pins timed from the pin (`runs/release_1_2_1.rst`). The SDC gave
`rst_n` and `presetn` their input delay against the tree's mean arrival, and `set_max_delay
-ignore_clock_latency` keeps that arrival at the launch, so the fall had 384 ps where the interface allows
one period. Both now take `-clock clk 0` and `-clock pclk 0`, and the flat reset entry of `rst_n` reads
+250.3 ps at SS. The RTL and the tile are release 1.2's, and the top was laid out again from its floorplan.
The same build made the top's clock stage repeat run to run, routes the whole top after the ECO stage's
repair in a session of its own, and has the own timing checks take the worst path of every endpoint.

| step (run p23 with tile t15) | verdict |
|---|---|
| `make top-final` | flow setup +14.1 ps at SS, hold +12.6 ps at FF, 46,677 cells; the ECO stage added 413 shift-mode hold buffers on 400 endpoints, and its whole route ended with 0 markers in 39.9 minutes |
| `signoff run signoff/fbc_tile.toml --release` | `SIGNOFF PASS fbc_tile: 28 passed` |
| `signoff run signoff/fbc_top.toml` (`make signoff-top-run`) and with `--release` | `SIGNOFF PASS fbc_top: 30 passed` both times: setup +13.2 ps at SS, functional hold +12.6 ps at FF, shift-mode hold +16.6 / +15.3 / +12.6 ps, IR drop 2.05%, 158.9 mW |
| own checks | scan, reset-x, floorplan, flat timing, skew, boundary and targets pass |
| `make top-views check-views` | all eight views pass, once the stand-alone SDC gave `presetn` against `pclk_pin` |
| `make handoff` | written into `build/handoff/` |

## Release 1.2

Release 1.2 is release 1.1's change and two mends of the reset and crossing logic, laid out again from
synthesis (run p22 with tile t15, `runs/release_1_2.rst`):

- `STATUS` bits 2:0 (`FRAME_ERR`, `BRESP_ERR`, `RRESP_ERR`) are write-one-to-clear, and a write to `STATUS`
  no longer ends with `pslverr` (`doc/interface.rst`, "Clearing the error bits").
- A core reset takes effect at the first `clk` edge after `rst_n` falls. Before, it took the third, so a
  two-cycle reset left `enc_axi_wvalid`, `smp_valid` or `pix_ready` high from before the reset at the first
  edge after `rst_n` rose, where partners reset by `rst_n` take them. Both reset synchronizers now clear
  asynchronously (`rtl/fbc_reset_synchronizer.sv`), and their four flops are the only ones off the scan
  chains.
- A core reset no longer cuts the status push short, so the held words stay still while the APB side copies
  them. Before, a core reset in mid-push could let the snapshot take a word that was changing.

Releases 1.0, 1.0.1 and 1.1 carry both faults. The interface specification and the integration notes
describe release 1.2.

Release 1.1 was made as an ECO on release 1.0.1's routed top and was never signed off. Its scripts, patches
and configuration (`flow/eco.mk`, `flow/top/eco_*.py`, `eco/`, `designs/fbc_top_eco.json`,
`signoff/fbc_top_eco.toml`, `tests/test_eco_netlist.py`) stay in the tree outside the build and CI, and run at
`cbde134` (`runs/eco_release_1_1.rst`).

What release 1.2's build gave (run p22 with tile t15, from an empty build folder on a new machine,
`runs/release_1_2.rst`):

| step | verdict |
|---|---|
| `make tile-ready` (t15) | 7_final equal in every figure to t14's: setup +26.2 ps, hold +10.4 ps, 28,503 cells |
| `make top-final` (p22) | detailed route with 0 markers; the ECO stage added 401 shift-mode hold buffers, and its incremental route left 266 markers, which a whole route in a session of its own took to 0; flow figures setup +12.0 ps at SS, hold +13.2 ps at FF, 46,668 cells |
| `make signoff` on the folder | tile `SIGNOFF PASS fbc_tile: 28 passed`; top `SIGNOFF FAIL fbc_top: 27 passed; failed: crossings, routing, record` (the `STATUS` clears had no crossing entry, the pending row was still there, and the record was release 1.0.1's); scan, reset-x and floorplan checks pass; skew 68.8 ps at SS and 53.2 ps at FF; boundary -0.8 to +1.7 ps; flat timing fails on the reset entry at SS (-310.5 ps) and otherwise passes (setup +7.7 ps at SS, hold +10.4 ps at FF); `check-targets` and the view checks had not finished when this record was written |
| `signoff run signoff/fbc_top.toml --record`, with the entry and without the row | `SIGNOFF PASS fbc_top: 29 passed`: setup +7.4 ps at SS, functional hold +13.2 ps at FF, shift-mode hold +13.8 / +15.0 / +13.2 ps at SS / TT / FF, IR drop 2.05%, 158.9 mW, DRC passes on 183 of 913 windows, 0 routing violations |
| `signoff run --only lock,design,bench,mutants,coverage` (CI) | both levels pass: top bench 16 of 16, mutants 28 of 30 and 20 of 20; tile bench 15 of 15, mutants 29 of 30 and 17 of 20 (`runs/mutants.rst`) |

The bench's new checks fail on the released RTL and pass on release 1.2's (`runs/release_1_2.rst`). One
fault shown by a review of the change stays open: the status push starts again cleanly after an APB reset
only while `clk` runs at least three times as fast as `pclk` (5.3 times at the specified periods); the mend is
written in `doc/design_review.rst` and is not in the RTL yet.

## Release 1.0.1

Release 1.0.1 is the timing views that agree with the layout, with the VIA12 step's fix that its build
called for. What changed since 1.0 (`runs/timing_views.rst`):

- Each level's views are measured on its routed design, one mode and corner a session
  (`flow/common/characterize.tcl`, `flow/common/liberty_view.py`), the top flat with every tile as its
  netlist and parasitics. Setup and hold are tables over the data pin's edge (5 to 320 ps) and the clock
  pin's edge (5 to 80 ps), measured with the macro's derates; clock-to-output is a table over the clock's
  edge and the load, in a late and an early view, because this timer's early analysis runs faster than its
  late one; the clock tree paths are the earliest and latest arrival at the registers and SRAMs behind each
  clock pin, `pclk`'s through the test clock mux; every input carries the kit's 320 ps `max_transition`.
  There are views of the `func` and `shift` modes at SS, TT and FF.
- The top's early views give each input's hold constraint without the wire from its pin to the first cell.
  A pin has one lumped capacitance, so the chip's timer charges that wire through its driver and would
  count it twice; the APB pins lie 70 um from their buffers, behind tile E3, and `apb_paddr[2]` and `[4]`
  were 9.5 and 10.3 ps optimistic on hold at SS without this. The tile's views, whose pins' wires are
  short, are unchanged.
- The top's stages read the tile's late view at SS and its early view at FF; its sign-off reads the late
  views at SS and TT and the early one at FF.
- `make check-views` holds every view of both levels and both modes at SS and FF against flat timing of
  the routed design with the stand-alone SDC, and `make check-boundary` holds the tile's views against flat
  timing inside the top; both have bars of 5 ps optimistic and 25 ps pessimistic, and 5 ps on a clock
  tree path. `make check-views-writer` runs them on views written as 1.0 wrote them, and they fail.
- The VIA12 step (`flow/common/via12_fix.py`) keeps a pad the size of its cut where a pad turned along an
  M1 stub would overhang the stub within another net's M1 spacing; on p19 one such pad broke the top's
  sign-off on corner spacing.

The build. Run p19 with tile t14 was `make signoff` from a clean checkout into an empty build folder; its
top failed sign-off on one routing marker left by the VIA12 step. Run p20 is the same folder after the
VIA12 fix (`0fc295d`): the step gave the tile's database byte for byte as before, so only the top's VIA12,
names, final and GDS steps ran again, and the views were measured again after the wire fix, at `a348c8b`'s
flow. After that every one of the 55 files that the top's sign-off read (the hashes in its `report.json`)
was still equal, so the sign-off verdicts hold for `a348c8b` (`runs/timing_views.rst`, "Run p20"):

| step | verdict |
|---|---|
| `signoff run signoff/fbc_tile.toml -j 4 --release` | `SIGNOFF PASS fbc_tile: 28 passed` |
| `signoff run signoff/fbc_top.toml -j 8 --record` | `SIGNOFF PASS fbc_top: 29 passed` (record written) |
| `signoff run signoff/fbc_top.toml -j 8 --release` | `SIGNOFF PASS fbc_top: 30 passed` |
| `make check-scan`, `check-reset-x`, `check-flat-timing`, `check-skew`, `check-targets`, `check-floorplan-final`, `check-boundary` | all pass (targets: SLVT 0.6%, IR 0.39% + 2.02% = 2.41% against 3%) |
| `make check-views` | 8 of 8 pass |
| `make check-views-writer` (release 1.0's method, on p19) | fails, as it must: 579, 432, 1,375 and 1,043 misses on the tile and top at SS and FF, and 51 paths inside the top |
| `make handoff` | GDS, LEF, netlist, SPEF, the stand-alone SDC and the late and early views of both modes at SS, TT and FF of both levels in `build/handoff/` |
| `make signoff` at `a856f3e` (records after `a348c8b`) on the same folder | ran no stage again and ended `every sign-off step passed` in 48 minutes: `SIGNOFF PASS fbc_tile: 28 passed`, `SIGNOFF PASS fbc_top: 30 passed`, every own check and all eight view checks |

Each view against flat timing (view less flat; `runs/timing_views.rst` has every row, and those of the
earlier attempts):

| view | setup, ps | hold, ps | tree paths, ps | verdict |
|---|---|---|---|---|
| tile, `func` and `shift`, SS / FF | -0.5 to +1.7 / -0.1 to +1.3 | -0.3 to +1.6 / -0.8 to +0.6 | +2.1 / +3.9 | pass |
| tile inside the top (`make check-boundary`), SS / FF | -0.3 to +2.0 / -0.1 to +1.4 | -0.8 to +1.2 / -0.7 to +0.4 | | pass |
| top, `func`, SS | -9.1 to +4.1 | -4.9 to +3.6 | `clk` -1.1, `pclk` -3.0 | pass |
| top, `func`, FF | -7.3 to +3.5 | -9.0 to +3.0 | -1.3, -3.3 | pass |
| top, `shift`, SS / FF | -1.0 to +3.4 / -1.5 to +2.7 | -4.0 to +2.4 / -4.9 to +1.7 | -1.1 / -1.3 | pass |
| release 1.0's method (p19): tile SS, top SS, top FF | +8.0 to +17.6; +10.7 to +503.3; +1.4 to +305.5 | +6.1 to +22.2; +7.2 to +48.5; +6.9 to +28.9 | top `clk` at FF: min 292.4, max 230.2; no `pclk` | fail |

`apb_paddr[2]` and `[4]`, the two misses of p19 (hold 10.3 ps optimistic at SS and 6.6 ps at FF), are now
4.4 and 4.8 ps pessimistic at SS and 7.5 and 9.0 ps at FF. Three attempts led there: keeping `pclk`'s
generated clock (47 misses), deleting it (these two left), and tracing them with an ideal edge in both
sessions, which put the miss in the pin's lumped load.

`signoff/pending` holds no row. Still open, with figure and cause:

| item | figure | cause |
|---|---|---|
| The status push after an APB reset | starts again cleanly only while `clk` runs at least three times as fast as `pclk` | The core side clears its request on the APB reset without waiting for the APB side to see it low. The mend (a flag on the APB side that the core side sees in place of the reset) is written in `doc/design_review.rst`, not in the RTL. |
| The APB ports in release 1.0.1's delivered stand-alone SDC | read with the views, the APB inputs' hold is 125.25 ps too low at FF and 189.97 ps at SS (`apb_penable` -30.5 ps at FF, +94.8 ps by the functional SDC) | The delays counted from the test clock mux, where the SDC defines `pclk` again, and the views have no pin there. From `62e0e39` they count from the `pclk` pin; written again on p20's data, the two functional view checks pass and `apb_penable` reads +79.9 ps flat at FF. Release 1.0.1's delivered folder holds the old files; release 1.2.1's, written by `make handoff` on p23, counts them from the pin. |
| `clk` ports against the functional SDC | the stand-alone SDC reads them 6.48 ps apart on hold at FF and 11.22 ps on setup, the outputs' hold on the optimistic side (worst output +23.8 ps against +17.3 ps) | Not traced (`runs/timing_views.rst`). |
| Static IR drop of the top | p23: 2.05% on VDD and 1.78% on VSS against 2.25% (p20: 1.94% and 2.02%; p18: 2.12% and 1.78%; p13: 1.71% on VDD, same grid) | Worst in the center beside the SRAM clock leaves (p23: VDD at x = 357 um, VSS at `clk_sram_1`; p20: `clk_sram_0` and `_1`). At `clk_sram_0` the hold buffers carry 10.7% of the VDD drop in the timer's own analysis (`make ir-share`, p19), about 0.21 points. |
| `scan_en` | reaches some top flops through 64 repair buffers in one path | Repair buffered one path across the die rather than a tree; it is timed and met. |
| `test_mode` | held constant in every mode; the views give it no arc | A capture mode with `test_mode` at 1 and `scan_en` at 0 has no constraints and no views. |
| SRAM figures | power, current and IR drop | `fakeram_256x64` has a typical view only; these are estimates. |
| Repeated code in the flow | listed under "Building" | an edit would rebuild the runs that the records name. |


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

What 1.0 left open, its views above all, was taken up by release 1.0.1.

## RTL freeze

The RTL is frozen at commit `ca58752`, after the last changes that the runs called for (the slice writes that
Yosys elaborated wrongly, the decoder's AR path, the stall copies' reset, the configuration capture and the
tile's pipeline numbering). From here an RTL change needs a reason from a report, a review or a failing test,
written in its commit. Four such changes have been made: `25e6490` (the four-state check would not compile),
`d8a28e2` (frames and the tile index, from a second review of the plan), `6d55e4a` (the top's `scan_in`
ports drive the tiles' `scan_in` pins, so the equivalence check can name them) and `e856453` (release 1.2:
release 1.1's `STATUS` clears, the reset entry and the status push across a core reset, each from a failing
case in `doc/design_review.rst`).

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

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
tile's flow through global placement, `signoff run --early` on both levels and the floorplan check (`make ci`).

## Building

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator, results in `build/sim/` |
| `make cases` | test vectors from the reference model (`tests/gen_cases.py`) |
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level |
| `make tile-final`, `make top-final` | scan, clock tree, routing, fill and GDS of a level |
| `make signoff` | the full sign-off: every level from a clean checkout to GDS, then `signoff run` on the tile and the top and the project's own checks, in five phases: the tile and its views; the tile's sign-off beside the top's stages; the top's sign-off beside the checks on the final databases and the stand-alone SDC; the top's views beside the checks that read the top's sign-off output; both levels' views against flat timing |
| `make check-scan`, `check-reset-x`, `check-flat-timing`, `check-skew`, `check-targets`, `check-floorplan-final` | the project's own checks on the final databases (`scripts/checks.mk`); `make signoff` runs them all |
| `make tile-views`, `make top-views` | a level's LEF and its timing views, late and early, of both modes at SS, TT and FF (`flow/common/characterize.tcl`, `flow/common/liberty_view.py`) into `build/<level>/views/` |
| `make check-views` | every view of both levels and both modes at SS and FF against flat timing of the routed design with the stand-alone SDC, on every port and clock pin (`scripts/view_check.tcl`) |
| `make check-boundary` | the tile's functional views against the flat design on every path across the tiles' ports inside the top, at SS and FF (`scripts/boundary_check.tcl`) |
| `make check-views-writer` | the same two checks on views written as release 1.0 wrote them (`flow/common/writer_view.tcl`); they fail |
| `make ir-share` | the hold buffers' share of the top's static drop on VDD, in the timer's own grid analysis (`scripts/ir_share.tcl`) |
| `make pin-tables`, `make ir-map`, `make top-clock-picture` | the pin tables `doc/pins_*.csv`, the top's VDD drop map from its sign-off run, and the clock nets over the floorplan |
| `make handoff-sdc` | the stand-alone SDC of each level, mode and corner (`scripts/handoff_sdc.tcl`) into `build/handoff/` |
| `make handoff` | both levels to GDS, then the views for chip integration into `build/handoff/`: GDS, LEF, the timing views of each mode and corner, netlist, SPEF and the stand-alone SDC |

Each stage saves a database under `build/<level>/` and reruns only when the content of its inputs changes.
`build/` is not part of the repository.

`duplicates` still finds repeated blocks in the flow scripts, left as they are because every stage hashes its
scripts and an edit would rebuild the runs that the records name (t13 and p18, release 1.0; t14 and p20, release 1.0.1; t15 and p23, release 1.2.1) from that stage on:
the global routing set-up in `flow/common/global_route.tcl` and `flow/top/global_route.tcl`, the walk below a
clock net in `flow/top/clock_balance.tcl` and `flow/top/cts.tcl`, the chain order in
`flow/common/scan_stitch.py` and `flow/top/scan.py`, the placement settings in `flow/common/global_place.tcl`
and `flow/top/global_place.tcl`, two loops of `flow/top/cts.tcl`, and the repair sequence shared by the
placement, clock and route stages. The timing scripts under `scripts/` share `scripts/sta_common.tcl`. Release 1.1's ECO scripts, which run only at `cbde134`, add three more that
`duplicates` lists: the gate evaluation of `flow/top/eco_netlist.py`'s random simulation and of its exact
comparison, the ECO's final and GDS rules beside the top's in `flow/eco.mk`, and its phase loop beside
`make signoff`'s. Release 1.2's change adds three: the bench sets its link partners' pacing in blocks of the same
assignments (`test=core_reset` and `test=status_race`), the two AXI4 slaves draw their error responses alike,
and the configuration pull's pending clears take the shape of its pending starts, as the specification has
them.
