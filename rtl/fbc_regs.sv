// Register block: the APB register file on pclk, the counters on clk and the two handshakes between them.
// The configuration is pulled into the core over and over, and the counters are pushed into a snapshot
// that APB reads return. Only the single-bit request and acknowledge of each handshake cross the clocks,
// so APB writes never wait on the core and either reset alone brings its side back to idle.
module fbc_regs (
  input  logic        pclk,
  input  logic        prst,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst,
  output logic        cfg_enc_en,
  output logic        cfg_dec_en,
  output logic [7:0]  cfg_cand_en,
  output logic [21:0] cfg_enc_base,
  output logic [21:0] cfg_dec_base,
  output logic [21:0] cfg_enc_count,
  output logic [21:0] cfg_dec_count,
  output logic        cfg_enc_start,
  output logic        cfg_dec_start,

  input  logic        enc_open,
  input  logic        dec_open,
  input  logic        ev_enc_tile,
  input  logic        ev_enc_code,
  input  logic        ev_dec_tile,
  input  logic        ev_frame_error,
  input  logic        ev_bresp_error,
  input  logic        ev_rresp_error
);

  logic [1:0]  ctrl;
  logic [7:0]  cand_en;
  logic [21:0] enc_base;
  logic [21:0] dec_base;
  logic [21:0] enc_count;
  logic [21:0] dec_count;
  logic [1:0]  start_write;
  logic [2:0]  status_clear_write;
  logic [2:0]  status_clear;

  logic [4:0]  status;
  logic [31:0] enc_tiles;
  logic [31:0] enc_codes;
  logic [31:0] dec_tiles;
  logic [31:0] frame_errors;
  logic [31:0] bresp_errors;
  logic [31:0] rresp_errors;

  logic [4:0]  snapshot_status;
  logic [31:0] snapshot_enc_tiles;
  logic [31:0] snapshot_enc_codes;
  logic [31:0] snapshot_dec_tiles;
  logic [31:0] snapshot_frame_errors;
  logic [31:0] snapshot_bresp_errors;
  logic [31:0] snapshot_rresp_errors;

  fbc_apb_slave u_apb_slave (
    .pclk(pclk),
    .prst(prst),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ctrl(ctrl),
    .cand_en(cand_en),
    .enc_base(enc_base),
    .dec_base(dec_base),
    .enc_count(enc_count),
    .dec_count(dec_count),
    .start_write(start_write),
    .status_clear_write(status_clear_write),
    .snapshot_status(snapshot_status),
    .snapshot_enc_tiles(snapshot_enc_tiles),
    .snapshot_enc_codes(snapshot_enc_codes),
    .snapshot_dec_tiles(snapshot_dec_tiles),
    .snapshot_frame_errors(snapshot_frame_errors),
    .snapshot_bresp_errors(snapshot_bresp_errors),
    .snapshot_rresp_errors(snapshot_rresp_errors)
  );

  fbc_config_pull u_config_pull (
    .pclk(pclk),
    .prst(prst),
    .ctrl(ctrl),
    .cand_en(cand_en),
    .enc_base(enc_base),
    .dec_base(dec_base),
    .enc_count(enc_count),
    .dec_count(dec_count),
    .start_write(start_write),
    .status_clear_write(status_clear_write),
    .clk(clk),
    .rst(rst),
    .cfg_enc_en(cfg_enc_en),
    .cfg_dec_en(cfg_dec_en),
    .cfg_cand_en(cfg_cand_en),
    .cfg_enc_base(cfg_enc_base),
    .cfg_dec_base(cfg_dec_base),
    .cfg_enc_count(cfg_enc_count),
    .cfg_dec_count(cfg_dec_count),
    .cfg_enc_start(cfg_enc_start),
    .cfg_dec_start(cfg_dec_start),
    .cfg_status_clear(status_clear)
  );

  fbc_event_counters u_event_counters (
    .clk(clk),
    .rst(rst),
    .enc_open(enc_open),
    .dec_open(dec_open),
    .ev_enc_tile(ev_enc_tile),
    .ev_enc_code(ev_enc_code),
    .ev_dec_tile(ev_dec_tile),
    .ev_frame_error(ev_frame_error),
    .ev_bresp_error(ev_bresp_error),
    .ev_rresp_error(ev_rresp_error),
    .status_clear(status_clear),
    .status(status),
    .enc_tiles(enc_tiles),
    .enc_codes(enc_codes),
    .dec_tiles(dec_tiles),
    .frame_errors(frame_errors),
    .bresp_errors(bresp_errors),
    .rresp_errors(rresp_errors)
  );

  fbc_status_push u_status_push (
    .clk(clk),
    .rst(rst),
    .status(status),
    .enc_tiles(enc_tiles),
    .enc_codes(enc_codes),
    .dec_tiles(dec_tiles),
    .frame_errors(frame_errors),
    .bresp_errors(bresp_errors),
    .rresp_errors(rresp_errors),
    .pclk(pclk),
    .prst(prst),
    .snapshot_status(snapshot_status),
    .snapshot_enc_tiles(snapshot_enc_tiles),
    .snapshot_enc_codes(snapshot_enc_codes),
    .snapshot_dec_tiles(snapshot_dec_tiles),
    .snapshot_frame_errors(snapshot_frame_errors),
    .snapshot_bresp_errors(snapshot_bresp_errors),
    .snapshot_rresp_errors(snapshot_rresp_errors)
  );

endmodule
