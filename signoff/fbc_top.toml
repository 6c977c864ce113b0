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

# The tile's functional views: the late ones at SS and TT, where setup is closest, and the early one at
# FF, where hold is; the command reads one view a corner (doc/integration.rst, "Timing views").
[[macro]]
name = "fbc_tile"
lef = "build/fbc_tile/views/fbc_tile.lef"
gds = "build/fbc_tile/7_final.gds"
lib = { slow = "build/fbc_tile/views/fbc_tile_func_ss.lib", typical = "build/fbc_tile/views/fbc_tile_func_tt.lib", fast = "build/fbc_tile/views/fbc_tile_func_ff_early.lib" }

# Scan ports. In the functional mode a scan input runs the length of the strip into its tile, so it
# gets 100 ps, and a scan output leaves from a flop next to its port and gets 470 ps
# (flow/sdc/fbc_top.func.sdc). In the shift mode each side takes half the 10 ns shift period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow stitches each tile's scan_out through the top's flops to scan_out after placement; the RTL ties scan_out low"

# Outputs that the interface fixes, and inputs that it leaves unused (doc/interface.rst)
[[allow]]
what = "constant_output"
names = ["enc_axi_awid[0]", "enc_axi_awid[1]", "enc_axi_awid[2]", "enc_axi_awid[3]", "dec_axi_arid[0]", "dec_axi_arid[1]", "dec_axi_arid[2]", "dec_axi_arid[3]"]
reason = "AXI IDs are always 0"

[[allow]]
what = "constant_output"
names = ["enc_axi_awlen[0]", "enc_axi_awlen[1]", "enc_axi_awlen[2]", "enc_axi_awlen[3]", "enc_axi_awlen[4]", "enc_axi_awlen[5]", "enc_axi_awlen[6]", "enc_axi_awlen[7]", "enc_axi_awsize[0]", "enc_axi_awsize[1]", "enc_axi_awsize[2]", "enc_axi_awburst[0]", "enc_axi_awburst[1]", "dec_axi_arlen[0]", "dec_axi_arlen[1]", "dec_axi_arlen[2]", "dec_axi_arlen[3]", "dec_axi_arlen[4]", "dec_axi_arlen[5]", "dec_axi_arlen[6]", "dec_axi_arlen[7]", "dec_axi_arsize[0]", "dec_axi_arsize[1]", "dec_axi_arsize[2]", "dec_axi_arburst[0]", "dec_axi_arburst[1]"]
reason = "every burst is four beats of 16 bytes, INCR: AxLEN 3, AxSIZE 4, AxBURST 1"

[[allow]]
what = "constant_output"
names = ["enc_axi_awaddr[0]", "enc_axi_awaddr[1]", "enc_axi_awaddr[2]", "enc_axi_awaddr[3]", "enc_axi_awaddr[4]", "enc_axi_awaddr[5]", "dec_axi_araddr[0]", "dec_axi_araddr[1]", "dec_axi_araddr[2]", "dec_axi_araddr[3]", "dec_axi_araddr[4]", "dec_axi_araddr[5]"]
reason = "a burst moves one 64-byte group of four codes from a 64-byte aligned address, so the six low address bits are 0"

[[allow]]
what = "constant_output"
names = ["enc_axi_wstrb[0]", "enc_axi_wstrb[10]", "enc_axi_wstrb[11]", "enc_axi_wstrb[12]", "enc_axi_wstrb[13]", "enc_axi_wstrb[14]", "enc_axi_wstrb[15]", "enc_axi_wstrb[1]", "enc_axi_wstrb[2]", "enc_axi_wstrb[3]", "enc_axi_wstrb[4]", "enc_axi_wstrb[5]", "enc_axi_wstrb[6]", "enc_axi_wstrb[7]", "enc_axi_wstrb[8]", "enc_axi_wstrb[9]"]
reason = "every write beat carries a whole code, so all strobes are set"

[[allow]]
what = "unread_input"
names = ["dec_axi_rdata[115]", "dec_axi_rdata[116]", "dec_axi_rdata[117]", "dec_axi_rdata[118]", "dec_axi_rdata[119]", "dec_axi_rdata[120]", "dec_axi_rdata[121]", "dec_axi_rdata[122]", "dec_axi_rdata[123]", "dec_axi_rdata[124]", "dec_axi_rdata[125]", "dec_axi_rdata[126]", "dec_axi_rdata[127]"]
reason = "code bits above the widest payload are zero by the code layout (doc/spec.rst), and the decoder does not read them"

[[allow]]
what = "unread_input"
names = ["dec_axi_rid[0]", "dec_axi_rid[1]", "dec_axi_rid[2]", "dec_axi_rid[3]", "dec_axi_rlast", "enc_axi_bid[0]", "enc_axi_bid[1]", "enc_axi_bid[2]", "enc_axi_bid[3]"]
reason = "the ports use one AXI ID and count their beats, so RID, BID and RLAST are not used"

# Clock-domain crossings of the functional mode
[[crossing]]
scheme = "synchroniser"
from = ["fbc_config_pull_115_reg_423", "fbc_config_pull_62_reg_4", "fbc_status_push_65_reg_983", "fbc_status_push_95_reg_3", "apb_released_reg"]
reason = "the request and acknowledge toggles of the configuration and status handshakes, and the APB reset into the status push's core side, each into a two-flop fbc_sync; the names are the final netlist's"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage_reg", "u_core_reset.released_reg"]
reason = "the core reset pin, asynchronous, clears both flops of its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage_reg", "apb_released_reg"]
reason = "the APB reset pin, asynchronous, clears both flops of its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status_push.held_bresp_errors[*]_reg", "u_regs.u_status_push.held_dec_tiles[*]_reg", "u_regs.u_status_push.held_enc_codes[*]_reg", "u_regs.u_status_push.held_enc_tiles[*]_reg", "u_regs.u_status_push.held_frame_errors[*]_reg", "u_regs.u_status_push.held_rresp_errors[*]_reg", "u_regs.u_status_push.held_status[*]_reg"]
reason = "status words held still in the core domain for the whole handshake, across a core reset too (an assertion in fbc_status_push checks that the APB side copies only while request is high); the APB side loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_pull.held_ctrl[*]_reg", "u_regs.u_config_pull.held_cand_en[*]_reg", "u_regs.u_config_pull.held_dec_base[*]_reg", "u_regs.u_config_pull.held_dec_count[*]_reg", "u_regs.u_config_pull.held_enc_base[*]_reg", "u_regs.u_config_pull.held_enc_count[*]_reg", "u_regs.u_config_pull.held_start[*]_reg", "u_regs.u_config_pull.held_clear[*]_reg"]
reason = "configuration words, pending starts and pending STATUS clears, loaded in the APB domain only as acknowledge rises and held still until the next request; the core captures them only once it sees the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_tile_*.res_code[115]", "u_tile_*.res_code[116]", "u_tile_*.res_code[117]", "u_tile_*.res_code[118]", "u_tile_*.res_code[119]", "u_tile_*.res_code[120]", "u_tile_*.res_code[121]", "u_tile_*.res_code[122]", "u_tile_*.res_code[123]", "u_tile_*.res_code[124]", "u_tile_*.res_code[125]", "u_tile_*.res_code[126]", "u_tile_*.res_code[127]"]
reason = "tied low inside fbc_tile: the code bits above the widest payload are zero (doc/spec.rst, Code layout), and the tile's netlist drives them from TIELO cells"

# Supply bumps 50 um apart in two rows for each rail, fed on the M9 strap under each bump (written by
# scripts/top_power_sources.py from the grid stage)
[power]
sources.VDD = [
  ["M9", 9.680, 25.9], ["M9", 9.680, 77.8], ["M9", 60.080, 25.9], ["M9", 60.080, 77.8],
  ["M9", 110.480, 25.9], ["M9", 110.480, 77.8], ["M9", 160.880, 25.9], ["M9", 160.880, 77.8],
  ["M9", 211.280, 25.9], ["M9", 211.280, 77.8], ["M9", 261.680, 25.9], ["M9", 261.680, 77.8],
  ["M9", 312.080, 25.9], ["M9", 312.080, 77.8], ["M9", 362.480, 25.9], ["M9", 362.480, 77.8],
  ["M9", 412.880, 25.9], ["M9", 412.880, 77.8], ["M9", 463.280, 25.9], ["M9", 463.280, 77.8],
  ["M9", 506.480, 25.9], ["M9", 506.480, 77.8], ["M9", 556.880, 25.9], ["M9", 556.880, 77.8],
  ["M9", 607.280, 25.9], ["M9", 607.280, 77.8], ["M9", 657.680, 25.9], ["M9", 657.680, 77.8],
  ["M9", 708.080, 25.9], ["M9", 708.080, 77.8], ["M9", 758.480, 25.9], ["M9", 758.480, 77.8],
  ["M9", 808.880, 25.9], ["M9", 808.880, 77.8],
]
sources.VSS = [
  ["M9", 27.680, 25.9], ["M9", 27.680, 77.8], ["M9", 78.080, 25.9], ["M9", 78.080, 77.8],
  ["M9", 128.480, 25.9], ["M9", 128.480, 77.8], ["M9", 178.880, 25.9], ["M9", 178.880, 77.8],
  ["M9", 229.280, 25.9], ["M9", 229.280, 77.8], ["M9", 279.680, 25.9], ["M9", 279.680, 77.8],
  ["M9", 330.080, 25.9], ["M9", 330.080, 77.8], ["M9", 380.480, 25.9], ["M9", 380.480, 77.8],
  ["M9", 430.880, 25.9], ["M9", 430.880, 77.8], ["M9", 481.280, 25.9], ["M9", 481.280, 77.8],
  ["M9", 531.680, 25.9], ["M9", 531.680, 77.8], ["M9", 582.080, 25.9], ["M9", 582.080, 77.8],
  ["M9", 632.480, 25.9], ["M9", 632.480, 77.8], ["M9", 682.880, 25.9], ["M9", 682.880, 77.8],
  ["M9", 733.280, 25.9], ["M9", 733.280, 77.8], ["M9", 783.680, 25.9], ["M9", 783.680, 77.8],
]
