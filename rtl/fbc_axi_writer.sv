// AXI4 write master for the codes.
// Codes wait in the code FIFO and go out as four-beat INCR bursts in code
// order. The AW of a burst is loaded once its first code is in the FIFO and
// fewer than eight bursts are open, and its W beats follow only after that AW
// was accepted. awready and wready act on their output registers and on the
// FIFO pop in the same cycle, so no beat is sent twice.
module fbc_axi_writer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         code_write,
  input  logic [127:0] code,
  output logic [3:0]   fifo_count,

  input  logic         tile_start,
  input  logic [21:0]  tile_address,

  output logic [31:0]  enc_axi_awaddr,
  output logic         enc_axi_awvalid,
  input  logic         enc_axi_awready,
  output logic [127:0] enc_axi_wdata,
  output logic         enc_axi_wlast,
  output logic         enc_axi_wvalid,
  input  logic         enc_axi_wready,
  input  logic [1:0]   enc_axi_bresp,
  input  logic         enc_axi_bvalid,
  output logic         enc_axi_bready,

  output logic         ev_enc_code,
  output logic         ev_bresp_error
);

  localparam logic [3:0] MAX_OPEN = 4'd8;

  logic [127:0] fifo_head;
  logic [1:0]   code_phase;
  logic [3:0]   burst_starts;
  logic [3:0]   aw_loaded;
  logic [3:0]   aw_accepted;
  logic [3:0]   w_bursts;
  logic [3:0]   b_count;
  logic [21:0]  queue_head;
  logic [25:0]  aw_block;
  logic [1:0]   w_beat;

  logic         aw_pending;
  logic         open_full;
  logic         w_allowed;
  logic         aw_enable;
  logic         aw_issue;
  logic         aw_accept;
  logic         w_enable;
  logic         w_issue;
  logic         w_burst_end;
  logic         aw_clock;
  logic         wdata_clock;
  logic         b_seen;
  logic [1:0]   b_resp;

  // Code FIFO
  fbc_code_fifo #(
    .DEPTH (8)
  ) u_code_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write      (code_write),
    .write_data (code),
    .pop        (w_issue),
    .head       (fifo_head),
    .count      (fifo_count)
  );

  // Burst counts
  // Each event has its own counter, modulo 16, and the channel conditions
  // come from their differences. The ready inputs then only enable an
  // increment, which keeps them off the adders. A tile has 16 bursts, so
  // aw_loaded is also the burst number within the tile.
  always_ff @(posedge clk) begin
    if (reset) begin
      code_phase <= 2'd0;
      burst_starts <= 4'd0;
      aw_loaded <= 4'd0;
      aw_accepted <= 4'd0;
      w_bursts <= 4'd0;
      b_count <= 4'd0;
    end else begin
      if (code_write)
        code_phase <= code_phase + 2'd1;
      if (code_write && code_phase == 2'd0)
        burst_starts <= burst_starts + 4'd1;
      if (aw_issue)
        aw_loaded <= aw_loaded + 4'd1;
      if (aw_accept)
        aw_accepted <= aw_accepted + 4'd1;
      if (w_burst_end)
        w_bursts <= w_bursts + 4'd1;
      if (b_seen)
        b_count <= b_count + 4'd1;
    end
  end

  assign aw_pending = burst_starts != aw_loaded;
  assign open_full = aw_loaded - b_count == MAX_OPEN;
  assign w_allowed = aw_accepted != w_bursts;

  // Tile addresses
  fbc_tile_queue u_tile_queue (
    .clk          (clk),
    .reset        (reset),
    .push         (tile_start),
    .push_address (tile_address),
    .pop          (aw_issue && aw_loaded == 4'd15),
    .head         (queue_head)
  );

  // AW channel
  assign aw_enable = !enc_axi_awvalid | enc_axi_awready;
  assign aw_issue = aw_enable & aw_pending & !open_full;
  assign aw_accept = enc_axi_awvalid & enc_axi_awready;

  always_ff @(posedge clk) begin
    if (reset)
      enc_axi_awvalid <= 1'b0;
    else if (aw_enable)
      enc_axi_awvalid <= aw_issue;
  end

  // The address and W data registers load through clock gates, so that
  // awready and wready each drive one enable pin instead of a wide
  // multiplexer select.
  fbc_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_issue),
    .test_enable (scan_en),
    .gated_clk   (aw_clock)
  );

  always_ff @(posedge aw_clock) begin
    aw_block <= {queue_head, aw_loaded};
  end

  // Bursts are 64-byte aligned
  assign enc_axi_awaddr = {aw_block, 6'd0};

  // W channel
  // A burst's beats are loaded only after its AW was accepted.
  assign w_enable = !enc_axi_wvalid | enc_axi_wready;
  assign w_issue = w_enable & (fifo_count != 4'd0) & w_allowed;
  assign w_burst_end = w_issue & (w_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      enc_axi_wvalid <= 1'b0;
      enc_axi_wlast <= 1'b0;
      w_beat <= 2'd0;
    end else begin
      if (w_enable)
        enc_axi_wvalid <= w_issue;
      if (w_issue) begin
        enc_axi_wlast <= w_beat == 2'd3;
        w_beat <= w_beat + 2'd1;
      end
    end
  end

  fbc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (w_issue),
    .test_enable (scan_en),
    .gated_clk   (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    enc_axi_wdata <= fifo_head;
  end

  // B channel
  always_ff @(posedge clk) begin
    if (reset) begin
      enc_axi_bready <= 1'b0;
      b_seen <= 1'b0;
    end else begin
      enc_axi_bready <= 1'b1;
      b_seen <= enc_axi_bvalid & enc_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= enc_axi_bresp;
  end

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_enc_code <= 1'b0;
      ev_bresp_error <= 1'b0;
    end else begin
      ev_enc_code <= enc_axi_wvalid & enc_axi_wready;
      ev_bresp_error <= b_seen & (b_resp != 2'b00);
    end
  end

endmodule
