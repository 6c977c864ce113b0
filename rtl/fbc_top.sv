// Framebuffer compressor top.
// Pixel beats are written into a double-buffered input buffer, from which the
// block reader broadcasts each 4x4 block row by row to eight candidate tiles.
// A three-level compare tree keeps the least error and the winning code goes
// out through the code FIFO on the AXI4 write port. The decoder and the APB
// registers stand beside this path.
module fbc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic         pix_last,

  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [127:0] smp_data,
  output logic         smp_last,

  output logic [3:0]   enc_axi_awid,
  output logic [31:0]  enc_axi_awaddr,
  output logic [7:0]   enc_axi_awlen,
  output logic [2:0]   enc_axi_awsize,
  output logic [1:0]   enc_axi_awburst,
  output logic         enc_axi_awvalid,
  input  logic         enc_axi_awready,
  output logic [127:0] enc_axi_wdata,
  output logic [15:0]  enc_axi_wstrb,
  output logic         enc_axi_wlast,
  output logic         enc_axi_wvalid,
  input  logic         enc_axi_wready,
  input  logic [3:0]   enc_axi_bid,
  input  logic [1:0]   enc_axi_bresp,
  input  logic         enc_axi_bvalid,
  output logic         enc_axi_bready,

  output logic [3:0]   dec_axi_arid,
  output logic [31:0]  dec_axi_araddr,
  output logic [7:0]   dec_axi_arlen,
  output logic [2:0]   dec_axi_arsize,
  output logic [1:0]   dec_axi_arburst,
  output logic         dec_axi_arvalid,
  input  logic         dec_axi_arready,
  input  logic [3:0]   dec_axi_rid,
  input  logic [127:0] dec_axi_rdata,
  input  logic [1:0]   dec_axi_rresp,
  input  logic         dec_axi_rlast,
  input  logic         dec_axi_rvalid,
  output logic         dec_axi_rready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TAG_W = fbc_pkg::TAG_W;

  logic                    core_reset;
  logic [7:0]              tile_reset;
  logic                    apb_clock;
  logic                    apb_released;
  logic                    apb_reset;

  logic                    cfg_enc_en;
  logic                    cfg_dec_en;
  logic [7:0]              cfg_cand_en;
  logic [21:0]             cfg_enc_base;
  logic [21:0]             cfg_dec_base;
  logic [21:0]             cfg_enc_count;
  logic [21:0]             cfg_dec_count;
  logic                    cfg_enc_start;
  logic                    cfg_dec_start;
  logic                    enc_open;
  logic                    dec_open;
  logic                    ev_enc_tile;
  logic                    ev_enc_code;
  logic                    ev_dec_tile;
  logic                    ev_frame_error;
  logic                    ev_bresp_error;
  logic                    ev_rresp_error;

  logic                    write_valid;
  logic                    write_ready;
  logic [7:0]              write_address;
  logic [127:0]            write_data;
  logic [7:0]              write_cand_en;
  logic [21:0]             write_enc_base;
  logic [21:0]             tile_index;

  logic                    read_available;
  logic                    read_enable;
  logic                    read_done;
  logic [7:0]              read_address;
  logic [127:0]            read_data;
  logic [7:0]              read_mask;
  logic [21:0]             read_tile_address;
  logic                    tile_start;
  logic [21:0]             tile_address;

  logic [127:0]            west_row;
  logic [TAG_W-1:0]        west_tag;
  logic [127:0]            east_row;
  logic [TAG_W-1:0]        east_tag;

  logic [7:0]              result_valid;
  logic [23:0]             result_error [8];
  logic [127:0]            result_code [8];
  logic                    code_valid;
  logic [127:0]            code;
  logic                    code_write;
  logic [3:0]              fifo_count;

  logic                    stall_next;
  logic [7:0]              stall_tile;
  logic [1:0]              stall_launch;
  logic [6:0]              stall_node;
  logic                    stall_write;

  // Clocks and resets
  fbc_clock_mux u_pclk_mux (
    .clk_func (pclk),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (apb_clock)
  );

  // The tiles take registered copies of the core reset and leave reset one
  // cycle after the top's own logic. No block can reach them that early,
  // because the reader needs a full tile first.
  fbc_reset_sync #(
    .COPIES (8)
  ) u_core_reset (
    .clk        (clk),
    .reset_n    (rst_n),
    .reset      (core_reset),
    .reset_copy (tile_reset)
  );

  fbc_reset_synchronizer u_apb_reset_sync (
    .clk      (apb_clock),
    .reset_n  (presetn),
    .released (apb_released)
  );

  assign apb_reset = !apb_released;

  // Registers
  fbc_regs u_regs (
    .pclk           (apb_clock),
    .prst           (apb_reset),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst            (core_reset),
    .cfg_enc_en     (cfg_enc_en),
    .cfg_dec_en     (cfg_dec_en),
    .cfg_cand_en    (cfg_cand_en),
    .cfg_enc_base   (cfg_enc_base),
    .cfg_dec_base   (cfg_dec_base),
    .cfg_enc_count  (cfg_enc_count),
    .cfg_dec_count  (cfg_dec_count),
    .cfg_enc_start  (cfg_enc_start),
    .cfg_dec_start  (cfg_dec_start),
    .enc_open       (enc_open),
    .dec_open       (dec_open),
    .ev_enc_tile    (ev_enc_tile),
    .ev_enc_code    (ev_enc_code),
    .ev_dec_tile    (ev_dec_tile),
    .ev_frame_error (ev_frame_error),
    .ev_bresp_error (ev_bresp_error),
    .ev_rresp_error (ev_rresp_error)
  );

  // Pixel input
  fbc_pixel_in u_pixel_in (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .enc_enable     (cfg_enc_en),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .cfg_cand_en    (cfg_cand_en),
    .cfg_enc_base   (cfg_enc_base),
    .cfg_enc_count  (cfg_enc_count),
    .enc_start      (cfg_enc_start),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_cand_en  (write_cand_en),
    .write_enc_base (write_enc_base),
    .tile_index     (tile_index),
    .enc_open       (enc_open),
    .ev_enc_tile    (ev_enc_tile),
    .ev_frame_error (ev_frame_error)
  );

  fbc_input_buffer u_input_buffer (
    .clk               (clk),
    .reset             (core_reset),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_cand_en     (write_cand_en),
    .write_enc_base    (write_enc_base),
    .tile_index        (tile_index),
    .read_available    (read_available),
    .read_enable       (read_enable),
    .read_done         (read_done),
    .read_address      (read_address),
    .read_data         (read_data),
    .read_mask         (read_mask),
    .read_tile_address (read_tile_address)
  );

  // Block reader and broadcast
  fbc_block_reader u_block_reader (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .stall_next        (stall_next),
    .stall_west        (stall_launch[0]),
    .stall_east        (stall_launch[1]),
    .read_available    (read_available),
    .read_enable       (read_enable),
    .read_done         (read_done),
    .read_address      (read_address),
    .read_data         (read_data),
    .read_mask         (read_mask),
    .read_tile_address (read_tile_address),
    .tile_start        (tile_start),
    .tile_address      (tile_address),
    .west_row          (west_row),
    .west_tag          (west_tag),
    .east_row          (east_row),
    .east_tag          (east_tag)
  );

  // Candidate tiles, west to east
  fbc_tile u_tile_w3 (
    .clk       (clk),
    .rst       (tile_reset[0]),
    .stall     (stall_tile[0]),
    .cand_id   (3'd0),
    .bcast_row (west_row),
    .bcast_tag (west_tag),
    .res_valid (result_valid[0]),
    .res_error (result_error[0]),
    .res_code  (result_code[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  ()
  );

  fbc_tile u_tile_w2 (
    .clk       (clk),
    .rst       (tile_reset[1]),
    .stall     (stall_tile[1]),
    .cand_id   (3'd1),
    .bcast_row (west_row),
    .bcast_tag (west_tag),
    .res_valid (result_valid[1]),
    .res_error (result_error[1]),
    .res_code  (result_code[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  ()
  );

  fbc_tile u_tile_w1 (
    .clk       (clk),
    .rst       (tile_reset[2]),
    .stall     (stall_tile[2]),
    .cand_id   (3'd2),
    .bcast_row (west_row),
    .bcast_tag (west_tag),
    .res_valid (result_valid[2]),
    .res_error (result_error[2]),
    .res_code  (result_code[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  ()
  );

  fbc_tile u_tile_w0 (
    .clk       (clk),
    .rst       (tile_reset[3]),
    .stall     (stall_tile[3]),
    .cand_id   (3'd3),
    .bcast_row (west_row),
    .bcast_tag (west_tag),
    .res_valid (result_valid[3]),
    .res_error (result_error[3]),
    .res_code  (result_code[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  ()
  );

  fbc_tile u_tile_e0 (
    .clk       (clk),
    .rst       (tile_reset[4]),
    .stall     (stall_tile[4]),
    .cand_id   (3'd4),
    .bcast_row (east_row),
    .bcast_tag (east_tag),
    .res_valid (result_valid[4]),
    .res_error (result_error[4]),
    .res_code  (result_code[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[9:8]),
    .scan_out  ()
  );

  fbc_tile u_tile_e1 (
    .clk       (clk),
    .rst       (tile_reset[5]),
    .stall     (stall_tile[5]),
    .cand_id   (3'd5),
    .bcast_row (east_row),
    .bcast_tag (east_tag),
    .res_valid (result_valid[5]),
    .res_error (result_error[5]),
    .res_code  (result_code[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:10]),
    .scan_out  ()
  );

  fbc_tile u_tile_e2 (
    .clk       (clk),
    .rst       (tile_reset[6]),
    .stall     (stall_tile[6]),
    .cand_id   (3'd6),
    .bcast_row (east_row),
    .bcast_tag (east_tag),
    .res_valid (result_valid[6]),
    .res_error (result_error[6]),
    .res_code  (result_code[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[13:12]),
    .scan_out  ()
  );

  fbc_tile u_tile_e3 (
    .clk       (clk),
    .rst       (tile_reset[7]),
    .stall     (stall_tile[7]),
    .cand_id   (3'd7),
    .bcast_row (east_row),
    .bcast_tag (east_tag),
    .res_valid (result_valid[7]),
    .res_error (result_error[7]),
    .res_code  (result_code[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:14]),
    .scan_out  ()
  );

  // Compare tree
  fbc_compare_tree u_compare_tree (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .stall        (stall_node),
    .result_valid (result_valid),
    .result_error (result_error),
    .result_code  (result_code),
    .code_valid   (code_valid),
    .code         (code)
  );

  // Stall
  // The center register holds its code while stalled, so it is written into
  // the FIFO only in an unstalled cycle.
  assign code_write = code_valid & !stall_write;

  fbc_stall_ctrl u_stall_ctrl (
    .clk          (clk),
    .fifo_count   (fifo_count),
    .code_write   (code_write),
    .stall_next   (stall_next),
    .stall_tile   (stall_tile),
    .stall_launch (stall_launch),
    .stall_node   (stall_node),
    .stall_write  (stall_write)
  );

  // Code writer
  fbc_axi_writer u_axi_writer (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .code_write      (code_write),
    .code            (code),
    .fifo_count      (fifo_count),
    .tile_start      (tile_start),
    .tile_address    (tile_address),
    .enc_axi_awaddr  (enc_axi_awaddr),
    .enc_axi_awvalid (enc_axi_awvalid),
    .enc_axi_awready (enc_axi_awready),
    .enc_axi_wdata   (enc_axi_wdata),
    .enc_axi_wlast   (enc_axi_wlast),
    .enc_axi_wvalid  (enc_axi_wvalid),
    .enc_axi_wready  (enc_axi_wready),
    .enc_axi_bresp   (enc_axi_bresp),
    .enc_axi_bvalid  (enc_axi_bvalid),
    .enc_axi_bready  (enc_axi_bready),
    .ev_enc_code     (ev_enc_code),
    .ev_bresp_error  (ev_bresp_error)
  );

  // Fixed write burst fields
  assign enc_axi_awid = 4'd0;
  assign enc_axi_awlen = 8'd3;
  assign enc_axi_awsize = 3'd4;
  assign enc_axi_awburst = 2'b01;
  assign enc_axi_wstrb = 16'hFFFF;

  // Decoder
  fbc_decoder u_decoder (
    .clk             (clk),
    .rst             (core_reset),
    .cfg_dec_en      (cfg_dec_en),
    .cfg_dec_base    (cfg_dec_base),
    .cfg_dec_count   (cfg_dec_count),
    .cfg_dec_start   (cfg_dec_start),
    .dec_axi_arid    (dec_axi_arid),
    .dec_axi_araddr  (dec_axi_araddr),
    .dec_axi_arlen   (dec_axi_arlen),
    .dec_axi_arsize  (dec_axi_arsize),
    .dec_axi_arburst (dec_axi_arburst),
    .dec_axi_arvalid (dec_axi_arvalid),
    .dec_axi_arready (dec_axi_arready),
    .dec_axi_rid     (dec_axi_rid),
    .dec_axi_rdata   (dec_axi_rdata),
    .dec_axi_rresp   (dec_axi_rresp),
    .dec_axi_rlast   (dec_axi_rlast),
    .dec_axi_rvalid  (dec_axi_rvalid),
    .dec_axi_rready  (dec_axi_rready),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .smp_last        (smp_last),
    .dec_open        (dec_open),
    .ev_dec_tile     (ev_dec_tile),
    .ev_rresp_error  (ev_rresp_error)
  );

  // Each chain enters its tile here; the flow stitches the tile's scan_out through the top's flops
  assign scan_out = 16'd0;

endmodule
