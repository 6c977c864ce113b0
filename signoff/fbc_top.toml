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
lib = { slow = "build/fbc_tile/views/fbc_tile_ss.lib", fast = "build/fbc_tile/views/fbc_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[coverage.exclude]]
module = "fbc_apb_slave"
text = ["default: ;"]
reason = "a write reaches the case only at one of the four writable offsets, each with its own item, so the default item is never taken"
