include = "signoff/fbc_tile.limits.toml"
design = "designs/fbc_tile.json"

# the tile's build folder; another one is judged with -D build=FOLDER
[vars]
build = "build/fbc_tile"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_final.odb"
gds = "$build/7_final.gds"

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

[[allow]]
what = "constant_output"
names = ["res_code[115]", "res_code[116]", "res_code[117]", "res_code[118]", "res_code[119]", "res_code[120]", "res_code[121]", "res_code[122]", "res_code[123]", "res_code[124]", "res_code[125]", "res_code[126]", "res_code[127]"]
reason = "the code layout leaves every bit above 114 zero in all modes"

[[allow]]
what = "unread_input"
names = ["bcast_tag[4]", "test_mode"]
reason = "the tile needs neither the tile-start bit of the tag nor the test mode, which only selects the APB clock at the top; both stay in the port list that the top drives"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# The tile is fed where the top's M8 straps (VDD and VSS in turn, 11.52 um apart for each rail) cross
# its M5 straps and land on them by via stacks. Points are in the tile's frame, as placed at the top.
[power]
sources.VDD = [
  ["M5", 4.572, 8.136], ["M5", 14.940, 8.136], ["M5", 25.308, 8.136], ["M5", 35.676, 8.136],
  ["M5", 46.044, 8.136], ["M5", 56.412, 8.136], ["M5", 66.780, 8.136], ["M5", 4.572, 19.656],
  ["M5", 14.940, 19.656], ["M5", 25.308, 19.656], ["M5", 35.676, 19.656], ["M5", 46.044, 19.656],
  ["M5", 56.412, 19.656], ["M5", 66.780, 19.656], ["M5", 4.572, 31.176], ["M5", 14.940, 31.176],
  ["M5", 25.308, 31.176], ["M5", 35.676, 31.176], ["M5", 46.044, 31.176], ["M5", 56.412, 31.176],
  ["M5", 66.780, 31.176], ["M5", 4.572, 42.696], ["M5", 14.940, 42.696], ["M5", 25.308, 42.696],
  ["M5", 35.676, 42.696], ["M5", 46.044, 42.696], ["M5", 56.412, 42.696], ["M5", 66.780, 42.696],
  ["M5", 4.572, 54.216], ["M5", 14.940, 54.216], ["M5", 25.308, 54.216], ["M5", 35.676, 54.216],
  ["M5", 46.044, 54.216], ["M5", 56.412, 54.216], ["M5", 66.780, 54.216], ["M5", 4.572, 65.736],
  ["M5", 14.940, 65.736], ["M5", 25.308, 65.736], ["M5", 35.676, 65.736], ["M5", 46.044, 65.736],
  ["M5", 56.412, 65.736], ["M5", 66.780, 65.736], ["M5", 4.572, 77.256], ["M5", 14.940, 77.256],
  ["M5", 25.308, 77.256], ["M5", 35.676, 77.256], ["M5", 46.044, 77.256], ["M5", 56.412, 77.256],
  ["M5", 66.780, 77.256], ["M5", 4.572, 88.776], ["M5", 14.940, 88.776], ["M5", 25.308, 88.776],
  ["M5", 35.676, 88.776], ["M5", 46.044, 88.776], ["M5", 56.412, 88.776], ["M5", 66.780, 88.776],
]
sources.VSS = [
  ["M5", 4.380, 2.376], ["M5", 14.748, 2.376], ["M5", 25.116, 2.376], ["M5", 35.484, 2.376],
  ["M5", 45.852, 2.376], ["M5", 56.220, 2.376], ["M5", 66.588, 2.376], ["M5", 4.380, 13.896],
  ["M5", 14.748, 13.896], ["M5", 25.116, 13.896], ["M5", 35.484, 13.896], ["M5", 45.852, 13.896],
  ["M5", 56.220, 13.896], ["M5", 66.588, 13.896], ["M5", 4.380, 25.416], ["M5", 14.748, 25.416],
  ["M5", 25.116, 25.416], ["M5", 35.484, 25.416], ["M5", 45.852, 25.416], ["M5", 56.220, 25.416],
  ["M5", 66.588, 25.416], ["M5", 4.380, 36.936], ["M5", 14.748, 36.936], ["M5", 25.116, 36.936],
  ["M5", 35.484, 36.936], ["M5", 45.852, 36.936], ["M5", 56.220, 36.936], ["M5", 66.588, 36.936],
  ["M5", 4.380, 48.456], ["M5", 14.748, 48.456], ["M5", 25.116, 48.456], ["M5", 35.484, 48.456],
  ["M5", 45.852, 48.456], ["M5", 56.220, 48.456], ["M5", 66.588, 48.456], ["M5", 4.380, 59.976],
  ["M5", 14.748, 59.976], ["M5", 25.116, 59.976], ["M5", 35.484, 59.976], ["M5", 45.852, 59.976],
  ["M5", 56.220, 59.976], ["M5", 66.588, 59.976], ["M5", 4.380, 71.496], ["M5", 14.748, 71.496],
  ["M5", 25.116, 71.496], ["M5", 35.484, 71.496], ["M5", 45.852, 71.496], ["M5", 56.220, 71.496],
  ["M5", 66.588, 71.496], ["M5", 4.380, 83.016], ["M5", 14.748, 83.016], ["M5", 25.116, 83.016],
  ["M5", 35.484, 83.016], ["M5", 45.852, 83.016], ["M5", 56.220, 83.016], ["M5", 66.588, 83.016],
]

[[macro]]
name = "fakeram_256x64"
