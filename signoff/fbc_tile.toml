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
# The lists are written by scripts/tile_power_sources.py from the top's grid.
[power]
sources.VDD = [
  ["M5", 1.980, 8.136], ["M5", 7.164, 8.136], ["M5", 12.348, 8.136], ["M5", 17.532, 8.136],
  ["M5", 22.716, 8.136], ["M5", 27.900, 8.136], ["M5", 33.084, 8.136], ["M5", 38.268, 8.136],
  ["M5", 43.452, 8.136], ["M5", 48.636, 8.136], ["M5", 53.820, 8.136], ["M5", 59.004, 8.136],
  ["M5", 64.188, 8.136], ["M5", 69.372, 8.136], ["M5", 1.980, 19.656], ["M5", 7.164, 19.656],
  ["M5", 12.348, 19.656], ["M5", 17.532, 19.656], ["M5", 22.716, 19.656], ["M5", 27.900, 19.656],
  ["M5", 33.084, 19.656], ["M5", 38.268, 19.656], ["M5", 43.452, 19.656], ["M5", 48.636, 19.656],
  ["M5", 53.820, 19.656], ["M5", 59.004, 19.656], ["M5", 64.188, 19.656], ["M5", 69.372, 19.656],
  ["M5", 1.980, 31.176], ["M5", 7.164, 31.176], ["M5", 12.348, 31.176], ["M5", 17.532, 31.176],
  ["M5", 22.716, 31.176], ["M5", 27.900, 31.176], ["M5", 33.084, 31.176], ["M5", 38.268, 31.176],
  ["M5", 43.452, 31.176], ["M5", 48.636, 31.176], ["M5", 53.820, 31.176], ["M5", 59.004, 31.176],
  ["M5", 64.188, 31.176], ["M5", 69.372, 31.176], ["M5", 1.980, 42.696], ["M5", 7.164, 42.696],
  ["M5", 12.348, 42.696], ["M5", 17.532, 42.696], ["M5", 22.716, 42.696], ["M5", 27.900, 42.696],
  ["M5", 33.084, 42.696], ["M5", 38.268, 42.696], ["M5", 43.452, 42.696], ["M5", 48.636, 42.696],
  ["M5", 53.820, 42.696], ["M5", 59.004, 42.696], ["M5", 64.188, 42.696], ["M5", 69.372, 42.696],
  ["M5", 1.980, 54.216], ["M5", 7.164, 54.216], ["M5", 12.348, 54.216], ["M5", 17.532, 54.216],
  ["M5", 22.716, 54.216], ["M5", 27.900, 54.216], ["M5", 33.084, 54.216], ["M5", 38.268, 54.216],
  ["M5", 43.452, 54.216], ["M5", 48.636, 54.216], ["M5", 53.820, 54.216], ["M5", 59.004, 54.216],
  ["M5", 64.188, 54.216], ["M5", 69.372, 54.216], ["M5", 1.980, 65.736], ["M5", 7.164, 65.736],
  ["M5", 12.348, 65.736], ["M5", 17.532, 65.736], ["M5", 22.716, 65.736], ["M5", 27.900, 65.736],
  ["M5", 33.084, 65.736], ["M5", 38.268, 65.736], ["M5", 43.452, 65.736], ["M5", 48.636, 65.736],
  ["M5", 53.820, 65.736], ["M5", 59.004, 65.736], ["M5", 64.188, 65.736], ["M5", 69.372, 65.736],
  ["M5", 1.980, 77.256], ["M5", 7.164, 77.256], ["M5", 12.348, 77.256], ["M5", 17.532, 77.256],
  ["M5", 22.716, 77.256], ["M5", 27.900, 77.256], ["M5", 33.084, 77.256], ["M5", 38.268, 77.256],
  ["M5", 43.452, 77.256], ["M5", 48.636, 77.256], ["M5", 53.820, 77.256], ["M5", 59.004, 77.256],
  ["M5", 64.188, 77.256], ["M5", 69.372, 77.256], ["M5", 1.980, 88.776], ["M5", 7.164, 88.776],
  ["M5", 12.348, 88.776], ["M5", 17.532, 88.776], ["M5", 22.716, 88.776], ["M5", 27.900, 88.776],
  ["M5", 33.084, 88.776], ["M5", 38.268, 88.776], ["M5", 43.452, 88.776], ["M5", 48.636, 88.776],
  ["M5", 53.820, 88.776], ["M5", 59.004, 88.776], ["M5", 64.188, 88.776], ["M5", 69.372, 88.776],
]
sources.VSS = [
  ["M5", 1.596, 2.376], ["M5", 6.780, 2.376], ["M5", 11.964, 2.376], ["M5", 17.148, 2.376],
  ["M5", 22.332, 2.376], ["M5", 27.516, 2.376], ["M5", 32.700, 2.376], ["M5", 37.884, 2.376],
  ["M5", 43.068, 2.376], ["M5", 48.252, 2.376], ["M5", 53.436, 2.376], ["M5", 58.620, 2.376],
  ["M5", 63.804, 2.376], ["M5", 68.988, 2.376], ["M5", 1.596, 13.896], ["M5", 6.780, 13.896],
  ["M5", 11.964, 13.896], ["M5", 17.148, 13.896], ["M5", 22.332, 13.896], ["M5", 27.516, 13.896],
  ["M5", 32.700, 13.896], ["M5", 37.884, 13.896], ["M5", 43.068, 13.896], ["M5", 48.252, 13.896],
  ["M5", 53.436, 13.896], ["M5", 58.620, 13.896], ["M5", 63.804, 13.896], ["M5", 68.988, 13.896],
  ["M5", 1.596, 25.416], ["M5", 6.780, 25.416], ["M5", 11.964, 25.416], ["M5", 17.148, 25.416],
  ["M5", 22.332, 25.416], ["M5", 27.516, 25.416], ["M5", 32.700, 25.416], ["M5", 37.884, 25.416],
  ["M5", 43.068, 25.416], ["M5", 48.252, 25.416], ["M5", 53.436, 25.416], ["M5", 58.620, 25.416],
  ["M5", 63.804, 25.416], ["M5", 68.988, 25.416], ["M5", 1.596, 36.936], ["M5", 6.780, 36.936],
  ["M5", 11.964, 36.936], ["M5", 17.148, 36.936], ["M5", 22.332, 36.936], ["M5", 27.516, 36.936],
  ["M5", 32.700, 36.936], ["M5", 37.884, 36.936], ["M5", 43.068, 36.936], ["M5", 48.252, 36.936],
  ["M5", 53.436, 36.936], ["M5", 58.620, 36.936], ["M5", 63.804, 36.936], ["M5", 68.988, 36.936],
  ["M5", 1.596, 48.456], ["M5", 6.780, 48.456], ["M5", 11.964, 48.456], ["M5", 17.148, 48.456],
  ["M5", 22.332, 48.456], ["M5", 27.516, 48.456], ["M5", 32.700, 48.456], ["M5", 37.884, 48.456],
  ["M5", 43.068, 48.456], ["M5", 48.252, 48.456], ["M5", 53.436, 48.456], ["M5", 58.620, 48.456],
  ["M5", 63.804, 48.456], ["M5", 68.988, 48.456], ["M5", 1.596, 59.976], ["M5", 6.780, 59.976],
  ["M5", 11.964, 59.976], ["M5", 17.148, 59.976], ["M5", 22.332, 59.976], ["M5", 27.516, 59.976],
  ["M5", 32.700, 59.976], ["M5", 37.884, 59.976], ["M5", 43.068, 59.976], ["M5", 48.252, 59.976],
  ["M5", 53.436, 59.976], ["M5", 58.620, 59.976], ["M5", 63.804, 59.976], ["M5", 68.988, 59.976],
  ["M5", 1.596, 71.496], ["M5", 6.780, 71.496], ["M5", 11.964, 71.496], ["M5", 17.148, 71.496],
  ["M5", 22.332, 71.496], ["M5", 27.516, 71.496], ["M5", 32.700, 71.496], ["M5", 37.884, 71.496],
  ["M5", 43.068, 71.496], ["M5", 48.252, 71.496], ["M5", 53.436, 71.496], ["M5", 58.620, 71.496],
  ["M5", 63.804, 71.496], ["M5", 68.988, 71.496], ["M5", 1.596, 83.016], ["M5", 6.780, 83.016],
  ["M5", 11.964, 83.016], ["M5", 17.148, 83.016], ["M5", 22.332, 83.016], ["M5", 27.516, 83.016],
  ["M5", 32.700, 83.016], ["M5", 37.884, 83.016], ["M5", 43.068, 83.016], ["M5", 48.252, 83.016],
  ["M5", 53.436, 83.016], ["M5", 58.620, 83.016], ["M5", 63.804, 83.016], ["M5", 68.988, 83.016],
]

[[macro]]
name = "fakeram_256x64"
