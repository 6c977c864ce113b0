include = "signoff/fbc_top.limits.toml"
design = "designs/fbc_top.json"
patience = 4

[files]
synth = "build/fbc_top/1_synth.v"
odb = "build/fbc_top/7_final.odb"
gds = "build/fbc_top/7_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/fbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fbc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fbc_tile"
lef = "build/fbc_tile/views/fbc_tile.lef"
gds = "build/fbc_tile/7_final.gds"
lib = { slow = "build/fbc_tile/views/fbc_tile_ss.lib", typical = "build/fbc_top/tile_views/views/fbc_tile_tt.lib", fast = "build/fbc_tile/views/fbc_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[coverage.exclude]]
module = "fbc_apb_slave"
text = ["default: ;"]
reason = "a write reaches the case only at one of the four writable offsets, each with its own item, so the default item is never taken"

# Supply bumps 50 um apart in two rows for each rail, fed on the M9 strap under each bump
[power]
sources.VDD = [
  ["M9", 16.880, 26.9], ["M9", 16.880, 80.6], ["M9", 81.680, 26.9], ["M9", 81.680, 80.6],
  ["M9", 124.880, 26.9], ["M9", 124.880, 80.6], ["M9", 168.080, 26.9], ["M9", 168.080, 80.6],
  ["M9", 232.880, 26.9], ["M9", 232.880, 80.6], ["M9", 276.080, 26.9], ["M9", 276.080, 80.6],
  ["M9", 319.280, 26.9], ["M9", 319.280, 80.6], ["M9", 384.080, 26.9], ["M9", 384.080, 80.6],
  ["M9", 427.280, 26.9], ["M9", 427.280, 80.6], ["M9", 470.480, 26.9], ["M9", 470.480, 80.6],
  ["M9", 535.280, 26.9], ["M9", 535.280, 80.6], ["M9", 578.480, 26.9], ["M9", 578.480, 80.6],
  ["M9", 621.680, 26.9], ["M9", 621.680, 80.6], ["M9", 664.880, 26.9], ["M9", 664.880, 80.6],
  ["M9", 729.680, 26.9], ["M9", 729.680, 80.6], ["M9", 772.880, 26.9], ["M9", 772.880, 80.6],
  ["M9", 816.080, 26.9], ["M9", 816.080, 80.6],
]
sources.VSS = [
  ["M9", 49.280, 26.9], ["M9", 49.280, 80.6], ["M9", 92.480, 26.9], ["M9", 92.480, 80.6],
  ["M9", 157.280, 26.9], ["M9", 157.280, 80.6], ["M9", 200.480, 26.9], ["M9", 200.480, 80.6],
  ["M9", 243.680, 26.9], ["M9", 243.680, 80.6], ["M9", 308.480, 26.9], ["M9", 308.480, 80.6],
  ["M9", 351.680, 26.9], ["M9", 351.680, 80.6], ["M9", 394.880, 26.9], ["M9", 394.880, 80.6],
  ["M9", 459.680, 26.9], ["M9", 459.680, 80.6], ["M9", 502.880, 26.9], ["M9", 502.880, 80.6],
  ["M9", 546.080, 26.9], ["M9", 546.080, 80.6], ["M9", 589.280, 26.9], ["M9", 589.280, 80.6],
  ["M9", 654.080, 26.9], ["M9", 654.080, 80.6], ["M9", 697.280, 26.9], ["M9", 697.280, 80.6],
  ["M9", 740.480, 26.9], ["M9", 740.480, 80.6], ["M9", 805.280, 26.9], ["M9", 805.280, 80.6],
  ["M9", 848.480, 26.9], ["M9", 848.480, 80.6],
]
