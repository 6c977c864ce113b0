include = "signoff/fbc_tile.limits.toml"
design = "designs/fbc_tile.json"

[files]
synth = "build/fbc_tile/1_synth.v"
odb = "build/fbc_tile/7_final.odb"
gds = "build/fbc_tile/7_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/fbc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fbc_tile.shift.sdc"]

# Port budgets of the tile, derived from the top's paths (doc/implementation.rst)
[[timing.port]]
name = "bcast_*"
input_ns = [0.0, 0.560]

[[timing.port]]
name = "stall"
input_ns = [0.0, 0.150]

[[timing.port]]
name = "rst"
input_ns = [0.0, 0.150]

[[timing.port]]
name = "cand_id*"
input_ns = [0.0, 0.150]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.600]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# The SRAM stands among the rest of the RTL that the tile's bench runs in.
[[macro]]
name = "fakeram_256x64"
