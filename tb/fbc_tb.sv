// Self-checking testbench of fbc_top
`timescale 1ns / 1ps

module fbc_tb;
  import fbc_tb_pkg::*;
  import fbc_pkg::LANES;

  // Cycles a block
  localparam int BLOCK_CYCLES = 16 / LANES;

  // Clocks and resets
  real         period_ns = 0.943;
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  int unsigned cycle = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // pclk can be stopped for test mode, in which clk runs the register block
  logic pclk_stopped = 1'b0;
  logic test_mode = 1'b0;
  logic apb_clock;

  initial begin
    #1.3;
    forever begin
      pclk = !pclk_stopped;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  always_ff @(posedge clk)
    cycle <= cycle + 1;

  assign apb_clock = test_mode ? clk : pclk;

  // Ports
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic         pix_last;
  logic         smp_valid;
  logic         smp_ready;
  logic [127:0] smp_data;
  logic         smp_last;
  logic [3:0]   awid;
  logic [31:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awvalid;
  logic         awready;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [3:0]   bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [3:0]   arid;
  logic [31:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready;
  logic [3:0]   rid;
  logic [127:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [15:0]  scan_out;

  fbc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_last        (pix_last),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .smp_last        (smp_last),
    .enc_axi_awid    (awid),
    .enc_axi_awaddr  (awaddr),
    .enc_axi_awlen   (awlen),
    .enc_axi_awsize  (awsize),
    .enc_axi_awburst (awburst),
    .enc_axi_awvalid (awvalid),
    .enc_axi_awready (awready),
    .enc_axi_wdata   (wdata),
    .enc_axi_wstrb   (wstrb),
    .enc_axi_wlast   (wlast),
    .enc_axi_wvalid  (wvalid),
    .enc_axi_wready  (wready),
    .enc_axi_bid     (bid),
    .enc_axi_bresp   (bresp),
    .enc_axi_bvalid  (bvalid),
    .enc_axi_bready  (bready),
    .dec_axi_arid    (arid),
    .dec_axi_araddr  (araddr),
    .dec_axi_arlen   (arlen),
    .dec_axi_arsize  (arsize),
    .dec_axi_arburst (arburst),
    .dec_axi_arvalid (arvalid),
    .dec_axi_arready (arready),
    .dec_axi_rid     (rid),
    .dec_axi_rdata   (rdata),
    .dec_axi_rresp   (rresp),
    .dec_axi_rlast   (rlast),
    .dec_axi_rvalid  (rvalid),
    .dec_axi_rready  (rready),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // Link partners, all reset by rst_n like the core. They take it through two flops, as the core
  // does, so that both sides enter and leave reset at the same edges also when rst_n is low for
  // only two cycles.
  logic [1:0]   link_reset_sync = 2'b00;
  logic         link_rst_n;

  always_ff @(posedge clk)
    link_reset_sync <= {link_reset_sync[0], rst_n};

  assign link_rst_n = link_reset_sync[1];

  logic         source_valid;
  logic [127:0] source_data;
  logic         source_last;

  fbc_pixel_source source (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .cycle     (cycle),
    .pix_valid (source_valid),
    .pix_ready (pix_ready),
    .pix_data  (source_data),
    .pix_last  (source_last)
  );

  // The pixel inputs change after the falling edge of clk, so that a beat counts only when the
  // port takes it on the rising edge
  initial
    {pix_valid, pix_data, pix_last} = '0;

  always @(posedge clk) begin
    #(period_ns * 0.6);
    pix_valid = source_valid;
    pix_data = source_data;
    pix_last = source_last;
  end

  fbc_sampler_sink sink (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .cycle     (cycle),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .smp_last  (smp_last)
  );

  fbc_axi_write_slave writer (
    .clk     (clk),
    .rst_n   (link_rst_n),
    .cycle   (cycle),
    .awid    (awid),
    .awaddr  (awaddr),
    .awlen   (awlen),
    .awsize  (awsize),
    .awburst (awburst),
    .awvalid (awvalid),
    .awready (awready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .wlast   (wlast),
    .wvalid  (wvalid),
    .wready  (wready),
    .bid     (bid),
    .bresp   (bresp),
    .bvalid  (bvalid),
    .bready  (bready)
  );

  fbc_axi_read_slave reader (
    .clk     (clk),
    .rst_n   (link_rst_n),
    .cycle   (cycle),
    .arid    (arid),
    .araddr  (araddr),
    .arlen   (arlen),
    .arsize  (arsize),
    .arburst (arburst),
    .arvalid (arvalid),
    .arready (arready),
    .rid     (rid),
    .rdata   (rdata),
    .rresp   (rresp),
    .rlast   (rlast),
    .rvalid  (rvalid),
    .rready  (rready)
  );

  fbc_apb_master apb (
    .pclk    (apb_clock),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // Run state and failures
  logic [31:0] test_random = 32'h1;
  int          watchdog_cycles = 30000;
  logic        expect_pix_ready_low = 1'b0;
  logic        finished = 1'b0;
  int          errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("fail: cycle %0d: %s", cycle, message);
  endfunction

  function automatic int error_total();
    return errors + source.errors + sink.errors + writer.errors + reader.errors + apb.errors;
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_total() == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Stop shortly after the first failure
  initial begin
    forever begin
      @(posedge clk);
      if (error_total() > 0)
        break;
    end
    repeat (20) @(posedge clk);
    finish_run();
  end

  // Watchdog
  always @(posedge clk)
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: pixel tile %0d beat %0d, codes %0d of %0d, B %0d, reads %0d, sampler tile %0d beat %0d",
                     source.tile, source.beat, writer.w_count, writer.codes_expected(), writer.b_count,
                     reader.ar_count, sink.tiles_done, sink.beat));
      finish_run();
    end

  // Core outputs in and out of reset. The core reset acts within three cycles of rst_n falling and
  // ends three cycles after it rises, so outputs are judged from the fifth edge on.
  int core_fall_edges = 0;
  int core_rise_edges = 0;

  always_ff @(posedge clk) begin
    core_fall_edges <= rst_n ? 0 : core_fall_edges + 1;
    core_rise_edges <= rst_n ? core_rise_edges + 1 : 0;

    if (!rst_n && core_fall_edges >= 4
        && {pix_ready, smp_valid, awvalid, wvalid, bready, arvalid, rready} !== 7'b0)
      fail($sformatf("in reset: pix_ready %b smp_valid %b awvalid %b wvalid %b bready %b arvalid %b rready %b",
                     pix_ready, smp_valid, awvalid, wvalid, bready, arvalid, rready));

    if (rst_n && core_rise_edges >= 4) begin
      if ($isunknown({pix_ready, smp_valid, awvalid, wvalid, bready, arvalid, rready}))
        fail("valid or ready output unknown");
      if (bready !== 1'b1)
        fail("enc_axi_bready low out of reset");
      if (rready !== 1'b1)
        fail("dec_axi_rready low out of reset");
      if (expect_pix_ready_low && pix_ready !== 1'b0)
        fail("pix_ready high while ENC_EN is clear");

      // Fixed burst fields, valid or not
      if ({awid, awlen, awsize, awburst} !== {4'd0, 8'd3, 3'd4, 2'd1})
        fail($sformatf("AW fields id %0d len %0d size %0d burst %0d", awid, awlen, awsize, awburst));
      if ({arid, arlen, arsize, arburst} !== {4'd0, 8'd3, 3'd4, 2'd1})
        fail($sformatf("AR fields id %0d len %0d size %0d burst %0d", arid, arlen, arsize, arburst));
    end
  end

  // Port events in pclk edges, for the counter latency
  int pix_last_edge = 0;
  int code_edge = 0;
  int smp_last_edge = 0;

  always_ff @(posedge clk) begin
    if (pix_valid && pix_ready && pix_last)
      pix_last_edge <= apb.edges;
    if (wvalid && wready)
      code_edge <= apb.edges;
    if (smp_valid && smp_ready && smp_last)
      smp_last_edge <= apb.edges;
  end

  // Register access
  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb.transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %03h ended with pslverr", data, address));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    logic        error;
    apb.transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %s ended with pslverr", name));
    if (data !== expected)
      fail($sformatf("%s read %h, expected %h", name, data, expected));
  endtask

  task automatic apb_expect_error(logic write, logic [11:0] address);
    logic [31:0] data;
    logic        error;
    apb.transfer(write, address, 32'hFFFF_FFFF, data, error);
    if (error !== 1'b1)
      fail($sformatf("%s at %03h gave no pslverr", write ? "write" : "read", address));
    if (!write && data !== 32'h0)
      fail($sformatf("read at unmapped %03h returned %h", address, data));
  endtask

  // A counter must reach prdata within 40 pclk cycles of its event at the port
  task automatic apb_poll(logic [11:0] address, logic [31:0] expected, string name, int event_edge);
    logic [31:0] data;
    logic        error;
    forever begin
      apb.transfer(1'b0, address, 32'h0, data, error);
      if (data === expected) begin
        $display("%s reached prdata %0d pclk cycles after its event", name, apb.snapshot_edge - event_edge);
        if (apb.snapshot_edge - event_edge > 40)
          fail($sformatf("%s reached prdata %0d pclk cycles after its event", name, apb.snapshot_edge - event_edge));
        break;
      end
      if (apb.snapshot_edge - event_edge >= 40) begin
        fail($sformatf("%s read %h 40 pclk cycles after its event, expected %h", name, data, expected));
        break;
      end
    end
  endtask

  // Status and counters, read once the last event is more than 40 pclk cycles old
  task automatic check_counters(int enc_tiles, int enc_codes, int dec_tiles, int frame_errors,
                                int bresp_errors, int rresp_errors, logic [2:0] status);
    wait_pclk(41);
    apb_check(REG_STATUS, 32'(status), "STATUS");
    apb_check(REG_ENC_TILES, enc_tiles, "ENC_TILES");
    apb_check(REG_ENC_CODES, enc_codes, "ENC_CODES");
    apb_check(REG_DEC_TILES, dec_tiles, "DEC_TILES");
    apb_check(REG_FRAME_ERRORS, frame_errors, "FRAME_ERRORS");
    apb_check(REG_BRESP_ERRORS, bresp_errors, "BRESP_ERRORS");
    apb_check(REG_RRESP_ERRORS, rresp_errors, "RRESP_ERRORS");
  endtask

  // Plans
  task automatic clear_plans();
    source.tile_count = 0;
    source.tiles_released = 0;
    writer.tile_count = 0;
  endtask

  task automatic plan_tile(int image, int mask, logic [31:0] base, framing_t framing = FRAME_GOOD, int cut = 0);
    source.tile_image[source.tile_count] = image;
    source.tile_framing[source.tile_count] = framing;
    source.tile_cut[source.tile_count] = cut;
    source.tile_count++;
    if (framing == FRAME_GOOD) begin
      writer.tile_record[writer.tile_count] = writer.find_record(image, mask);
      writer.tile_base[writer.tile_count] = base & 32'hFFFF_FC00;
      writer.tile_count++;
    end
  endtask

  task automatic set_decoder_base(logic [31:0] base);
    reader.base_previous = reader.base_current;
    reader.base_current = base & 32'hFFFF_FC00;
    reader.base_change_cycle = cycle;
  endtask

  // Release both resets, then enable once the configuration has reached the core
  task automatic start_up(logic [7:0] cand_en, logic [31:0] enc_base, logic [31:0] dec_base, logic [1:0] ctrl);
    reader.base_current = dec_base & 32'hFFFF_FC00;
    reader.base_previous = reader.base_current;

    wait_pclk(6);
    @(negedge pclk);
    presetn = 1'b1;
    wait_pclk(8);
    @(negedge clk);
    rst_n = 1'b1;

    apb_write(REG_CAND_EN, 32'(cand_en));
    apb_write(REG_ENC_BASE, enc_base);
    apb_write(REG_DEC_BASE, dec_base);
    wait_pclk(40);
    apb_write(REG_CTRL, 32'(ctrl));
  endtask

  task automatic wait_codes(int codes);
    forever begin
      @(posedge clk);
      if (writer.w_count >= codes && writer.b_count * 4 >= codes && !bvalid)
        break;
    end
  endtask

  task automatic wait_encoder_done();
    forever begin
      @(posedge clk);
      if (writer.done() && source.tile >= source.tile_count)
        break;
    end
  endtask

  task automatic wait_decoder_done();
    forever begin
      @(posedge clk);
      if (sink.tiles_done >= sink.tile_goal)
        break;
    end
  endtask

  // Sustained workload with W ready low on a random third of cycles
  task automatic test_workload();
    real figure;

    watchdog_cycles = 12000;
    for (int t = 0; t < 16; t++)
      plan_tile(t % 12, 'hFF, 32'h1234_5C00);
    source.tiles_released = 16;
    writer.wready_high = 2;
    writer.wready_of = 3;
    writer.b_latency_min = 100;
    writer.b_latency_max = 100;
    sink.tile_goal = 12;

    start_up(8'hFF, 32'h1234_5C00, 32'h2000_0000, 2'b11);
    wait_encoder_done();
    wait_decoder_done();

    figure = real'(writer.ready_cycles) / real'(writer.codes_expected() - 1);
    $display("workload: %0d codes, %0d W-ready cycles, %0d decoded tiles", writer.w_count, writer.ready_cycles,
             sink.tiles_done);
    $display("FIGURE ready_cycles_per_block %.2f", figure);
    if (figure > BLOCK_CYCLES)
      fail($sformatf("ready_cycles_per_block %.2f is above %0d", figure, BLOCK_CYCLES));
    check_counters(16, 1024, 12, 0, 0, 0, 3'b000);
  endtask

  // Every ready high: one code a block time, a pixel port that keeps pace, 256-cycle sampler tiles
  task automatic test_full_rate();
    int span;
    int widest;

    watchdog_cycles = 8000;
    for (int t = 0; t < 8; t++)
      plan_tile(4 + t, 'hFF, 32'h0000_0000);
    source.tiles_released = 8;

    // With four lanes the port takes a beat every cycle, so pix_ready never falls after the first tile.
    // With two, the free slot fills at a beat a cycle and pix_ready then waits for the reader.
    source.check_ready = LANES == 4;
    source.check_from_tile = 1;
    writer.b_latency_min = 100;
    writer.b_latency_max = 100;
    sink.tile_goal = 6;
    sink.check_stream = 1'b1;

    start_up(8'hFF, 32'h0000_0000, 32'h0004_0000, 2'b11);
    wait_encoder_done();
    wait_decoder_done();

    // Codes from the second tile on
    widest = 0;
    for (int i = 64; i + 64 < writer.codes_expected(); i++) begin
      span = writer.code_cycle[i + 64] - writer.code_cycle[i];
      if (span > widest)
        widest = span;
      if (span > 64 * BLOCK_CYCLES)
        fail($sformatf("codes %0d to %0d took %0d cycles, expected at most %0d", i, i + 64, span,
                       64 * BLOCK_CYCLES));
    end
    $display("full rate: widest span of 64 codes %0d cycles, outstanding bursts at most %0d", widest,
             writer.outstanding_peak);

    // Pixel tiles, each ending within a tile's encoding time of the one before
    widest = 0;
    for (int t = 1; t < 8; t++) begin
      span = source.tile_end_cycle[t] - source.tile_end_cycle[t - 1];
      if (span > widest)
        widest = span;
      if (span > 64 * BLOCK_CYCLES)
        fail($sformatf("pixel tile %0d ended %0d cycles after tile %0d, expected at most %0d", t, span, t - 1,
                       64 * BLOCK_CYCLES));
    end
    $display("full rate: widest gap between pixel tile ends %0d cycles", widest);
    check_counters(8, 512, 6, 0, 0, 0, 3'b000);
  endtask

  // rst_n low at exactly the given number of rising edges of clk, back once the partners are out
  task automatic pulse_core_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
    @(posedge link_rst_n);
  endtask

  // Core reset alone in mid-traffic, then an access in the first cycle after it
  task automatic test_core_reset();
    int images [4] = '{5, 7, 8, 9};
    int trigger;

    watchdog_cycles = 30000;
    for (int t = 0; t < 6; t++)
      plan_tile(t, 'hFF, 32'h0100_0000);
    source.tiles_released = 6;
    source.idle_percent = 5;
    writer.awready_percent = 80;
    writer.wready_high = 4;
    writer.wready_of = 5;
    writer.b_latency_min = 1;
    writer.b_latency_max = 40;
    reader.arready_percent = 80;
    reader.r_latency_min = 1;
    reader.r_latency_max = 20;
    reader.r_gap_percent = 10;
    sink.tile_goal = 6;
    sink.ready_percent = 90;

    start_up(8'hFF, 32'h0100_0000, 32'h0200_0000, 2'b11);

    // A short reset while blocks are in the tiles, after which the tiles are sent again
    trigger = 4 * draw(test_random, 8, 20) + 1;
    forever begin
      @(posedge clk);
      if (writer.w_count >= trigger)
        break;
    end
    @(negedge clk);
    rst_n = 1'b0;
    $display("short core reset at cycle %0d: code %0d, pixel tile %0d beat %0d", cycle, writer.w_count, source.tile,
             source.beat);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    clear_plans();
    for (int t = 0; t < 6; t++)
      plan_tile(t, 'hFF, 32'h0100_0000);
    source.tiles_released = 6;

    // Reset in the middle of a write burst
    trigger = 4 * draw(test_random, 25, 45) + 2;
    forever begin
      @(posedge clk);
      if (writer.w_count >= trigger)
        break;
    end
    @(negedge clk);
    rst_n = 1'b0;
    $display("core reset at cycle %0d: code %0d, pixel tile %0d beat %0d, sampler tile %0d beat %0d, reads %0d",
             cycle, writer.w_count, source.tile, source.beat, sink.tiles_done, sink.beat, reader.ar_count);

    // Writes while the core is held in reset must complete at once
    wait_pclk(4);
    apb_write(REG_CAND_EN, 32'h3C);
    apb_write(REG_ENC_BASE, 32'hFFFF_0000);
    apb_write(REG_DEC_BASE, 32'h0300_0000);

    // Tile and decoder indices start again from 0
    clear_plans();
    for (int t = 0; t < 4; t++)
      plan_tile(images[t], 'h3C, 32'hFFFF_0000);
    source.tiles_released = 4;
    reader.base_current = 32'h0300_0000;
    reader.base_previous = 32'h0300_0000;
    sink.tile_goal = 3;
    wait_pclk(12);

    // Registers keep their values, and the pixel source offers a beat at once
    @(negedge clk);
    rst_n = 1'b1;
    apb_check(REG_CAND_EN, 32'h3C, "CAND_EN after core reset");
    apb_check(REG_CTRL, 32'h3, "CTRL after core reset");
    apb_check(REG_ENC_BASE, 32'hFFFF_0000, "ENC_BASE after core reset");
    apb_check(REG_DEC_BASE, 32'h0300_0000, "DEC_BASE after core reset");

    wait_encoder_done();
    wait_decoder_done();
    check_counters(4, 256, 3, 0, 0, 0, 3'b000);

    // All candidates again from the next tile
    apb_write(REG_CAND_EN, 32'hFF);
    wait_pclk(40);

    // Reset during a stall, in the middle of the second of three more tiles. With W ready low the
    // FIFO's eight codes are made within about 70 cycles, so after 100 the pipeline is stalled with
    // a block in every stage of the tiles.
    for (int t = 0; t < 3; t++)
      plan_tile(t, 'hFF, 32'hFFFF_0000);
    source.tiles_released = 7;
    sink.tile_goal = 1;
    trigger = 320 + 4 * draw(test_random, 4, 12) + draw(test_random, 0, 3);
    forever begin
      @(posedge clk);
      if (writer.w_count >= trigger)
        break;
    end
    writer.wready_high = 0;
    wait_clk(draw(test_random, 100, 140));
    $display("core reset in a stall at cycle %0d: code %0d, pixel tile %0d beat %0d", cycle, writer.w_count,
             source.tile, source.beat);
    pulse_core_reset(2);

    // Reset in the cycle a result is valid. With every ready high the codes leave at the tile rate,
    // so a W beat fixes the phase of the results, and the delays from it cover every cycle of a
    // block. rst_n is low at two edges only, so the top leaves reset while the tiles are still in it.
    // Each reset, the one in the stall included, is followed by a whole tile and part of the next.
    writer.awready_percent = 100;
    writer.wready_high = 1;
    writer.wready_of = 1;
    for (int delay = 0; delay < BLOCK_CYCLES; delay++) begin
      clear_plans();
      plan_tile(delay, 'hFF, 32'hFFFF_0000);
      plan_tile(delay + 4, 'hFF, 32'hFFFF_0000);
      source.tiles_released = 2;
      forever begin
        @(posedge clk);
        if (writer.w_count >= 72 && wvalid && wready)
          break;
      end
      wait_clk(delay);
      $display("core reset %0d cycles after a W beat at cycle %0d: code %0d", delay, cycle, writer.w_count);
      pulse_core_reset(2);
    end

    // Tile indices from 0 again after the last
    clear_plans();
    plan_tile(10, 'hFF, 32'hFFFF_0000);
    plan_tile(11, 'hFF, 32'hFFFF_0000);
    source.tiles_released = 2;
    wait_encoder_done();
    wait_decoder_done();
    check_counters(2, 128, 1, 0, 0, 0, 3'b000);
  endtask

  // APB reset alone in mid-traffic: defaults, then reprogram and go on
  task automatic test_apb_reset();
    watchdog_cycles = 15000;
    for (int t = 0; t < 3; t++)
      plan_tile(t, 'hFF, 32'h0800_0000);
    plan_tile(1, 'h81, 32'h0900_0000);
    plan_tile(2, 'h81, 32'h0900_0000);
    plan_tile(6, 'h81, 32'h0900_0000);
    source.tiles_released = 3;
    writer.awready_percent = 90;
    writer.wready_high = 9;
    writer.wready_of = 10;
    writer.b_latency_min = 1;
    writer.b_latency_max = 30;
    reader.r_latency_min = 1;
    reader.r_latency_max = 10;
    sink.tile_goal = 5;
    sink.ready_percent = 95;

    start_up(8'hFF, 32'h0800_0000, 32'h0A00_0000, 2'b11);

    // Reset in the middle of the third tile
    forever begin
      @(posedge clk);
      if (source.tiles_started >= 3 && source.beat >= 100)
        break;
    end
    #0.37;
    presetn = 1'b0;
    $display("APB reset at cycle %0d: code %0d, pixel tile %0d beat %0d, sampler tile %0d beat %0d", cycle,
             writer.w_count, source.tile, source.beat, sink.tiles_done, sink.beat);
    wait_pclk(8);

    // Release just before a falling edge, so the first access starts in the first cycle
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_check(REG_CTRL, 32'h0, "CTRL after APB reset");
    apb_check(REG_CAND_EN, 32'hFF, "CAND_EN after APB reset");
    apb_check(REG_ENC_BASE, 32'h0, "ENC_BASE after APB reset");
    apb_check(REG_DEC_BASE, 32'h0, "DEC_BASE after APB reset");
    apb_check(REG_ID, BLOCK_ID, "ID after APB reset");

    // New enables and base from the fourth tile on
    apb_write(REG_CAND_EN, 32'h81);
    apb_write(REG_ENC_BASE, 32'h0900_0000);
    apb_write(REG_DEC_BASE, 32'h0A00_0000);
    wait_pclk(40);
    apb_write(REG_CTRL, 32'h3);
    wait_pclk(40);
    source.tiles_released = 6;

    wait_encoder_done();
    wait_decoder_done();
    check_counters(6, 384, 5, 0, 0, 0, 3'b000);
  endtask

  // Random back-pressure on every port
  task automatic test_backpressure();
    watchdog_cycles = 40000;
    for (int t = 0; t < 6; t++)
      plan_tile(6 + t, 'hFF, 32'h2000_0000);
    source.tiles_released = 6;
    source.idle_percent = 20;
    source.pause_percent = 2;
    source.pause_max = 200;
    writer.awready_percent = 50;
    writer.wready_high = 1;
    writer.wready_of = 2;
    writer.b_latency_min = 1;
    writer.b_latency_max = 100;
    writer.b_hold_percent = 4;
    writer.b_hold_min = 300;
    writer.b_hold_max = 500;
    reader.arready_percent = 50;
    reader.r_latency_min = 1;
    reader.r_latency_max = 60;
    reader.r_gap_percent = 30;
    sink.tile_goal = 4;
    sink.ready_percent = 70;
    sink.stall_percent = 1;
    sink.stall_max = 400;

    start_up(8'hFF, 32'h2000_0000, 32'h3000_0000, 2'b11);
    wait_encoder_done();
    wait_decoder_done();
    $display("back-pressure: outstanding bursts at most %0d", writer.outstanding_peak);
    check_counters(6, 384, 4, 0, 0, 0, 3'b000);
  endtask

  // Response errors and framing errors
  task automatic test_errors();
    watchdog_cycles = 20000;
    plan_tile(4, 'hFF, 32'h0400_0000);
    plan_tile(5, 'hFF, 32'h0400_0000, FRAME_EARLY_LAST, 254);
    plan_tile(6, 'hFF, 32'h0400_0000);
    plan_tile(9, 'hFF, 32'h0400_0000, FRAME_EARLY_LAST, 0);
    plan_tile(7, 'hFF, 32'h0400_0000, FRAME_MISSING_LAST, 12);
    plan_tile(8, 'hFF, 32'h0400_0000);
    plan_tile(10, 'hFF, 32'h0400_0000);
    plan_tile(11, 'hFF, 32'h0400_0000);
    source.tiles_released = 6;
    writer.b_latency_min = 1;
    writer.b_latency_max = 20;
    writer.b_error_burst = '{50, 60, -1, -1};
    writer.b_error_resp = '{2'b10, 2'b11, 2'b10, 2'b10};
    reader.r_error_beat = '{5, 70, 127, -1};
    reader.r_error_resp = '{2'b10, 2'b11, 2'b10, 2'b10};
    reader.r_latency_min = 1;
    reader.r_latency_max = 8;
    sink.tile_goal = 2;

    // Framing errors of both kinds, decoder off
    start_up(8'hFF, 32'h0400_0000, 32'h0500_0000, 2'b01);
    wait_codes(192);
    check_counters(3, 192, 0, 3, 0, 0, 3'b001);

    // Write response errors
    source.tiles_released = 8;
    wait_encoder_done();
    check_counters(5, 320, 0, 3, 2, 0, 3'b011);

    // Read response errors
    apb_write(REG_CTRL, 32'h3);
    wait_decoder_done();
    if (reader.r_errors_sent != 3)
      fail($sformatf("%0d read error beats sent, expected 3", reader.r_errors_sent));
    check_counters(5, 320, 2, 3, 2, 3, 3'b111);

    // Status and counters clear only with a core reset
    @(negedge clk);
    rst_n = 1'b0;
    clear_plans();
    sink.tile_goal = 0;
    reader.r_error_beat = '{-1, -1, -1, -1};
    wait_pclk(12);
    @(negedge clk);
    rst_n = 1'b1;
    check_counters(0, 0, 0, 0, 0, 0, 3'b000);
  endtask

  // Configuration changes between tiles, single candidates and ties
  task automatic test_config();
    int          images [17] = '{10, 10, 3, 3, 3, 3, 3, 3, 3, 3, 3, 10, 10, 10, 10, 10, 10};
    int          masks [17] = '{'hFF, 'h00, 'h01, 'h02, 'h04, 'h08, 'h10, 'h20, 'h40, 'h80, 'h00,
                                'hFE, 'hFC, 'h80, 'h06, 'h5A, 'h01};
    logic [31:0] bases [17] = '{32'h0, 32'h0, 32'h0010_0000, 32'h0010_0000, 32'h0010_0000, 32'h7FFF_F000,
                                32'h7FFF_F000, 32'h1234_57FF, 32'h1234_57FF, 32'hFFFF_F800, 32'hFFFF_F800,
                                32'hFFFF_F800, 32'h0C00_0000, 32'h0C00_0000, 32'h0C00_0400, 32'h0C00_0400,
                                32'h0C00_0400};
    logic        changed;

    watchdog_cycles = 20000;
    for (int t = 0; t < 17; t++)
      plan_tile(images[t], masks[t], bases[t]);
    source.tiles_released = 1;
    writer.wready_high = 5;
    writer.wready_of = 6;
    writer.b_latency_min = 1;
    writer.b_latency_max = 60;
    reader.arready_percent = 70;
    reader.r_latency_min = 1;
    reader.r_latency_max = 30;
    // 40 pclk cycles counted in clk cycles, plus a few for the read request
    reader.settle_cycles = int'($ceil(40 * 5.0 / period_ns)) + 4;
    sink.tile_goal = 10;
    sink.ready_percent = 80;

    start_up(8'(masks[0]), bases[0], 32'h3000_0000, 2'b11);
    for (int t = 1; t < 17; t++) begin
      forever begin
        @(posedge clk);
        if (source.tiles_started >= t)
          break;
      end

      // Tile t-1 has its configuration, so tile t's is written now
      changed = 1'b0;
      if (masks[t] != masks[t - 1]) begin
        apb_write(REG_CAND_EN, 32'(masks[t]));
        changed = 1'b1;
      end
      if (bases[t] != bases[t - 1]) begin
        apb_write(REG_ENC_BASE, bases[t]);
        changed = 1'b1;
      end

      // DEC_BASE changes just after the decoder asked for the last burst of a tile, so the
      // next tile's first read can come before or after the change arrives.
      if (t == 4 || t == 8) begin
        forever begin
          @(posedge clk);
          if (reader.ar_count % 16 == 15)
            break;
        end
        apb_write(REG_DEC_BASE, t == 4 ? 32'h3100_0000 : 32'h0000_0400);
        set_decoder_base(t == 4 ? 32'h3100_0000 : 32'h0000_0400);
      end
      if (changed)
        wait_pclk(40);
      source.tiles_released = t + 1;
    end

    wait_encoder_done();
    wait_decoder_done();
    $display("config: %0d decoder tiles started on the previous DEC_BASE", reader.previous_base_tiles);
    apb_check(REG_ENC_BASE, 32'h0C00_0400, "ENC_BASE");
    check_counters(17, 17 * 64, 10, 0, 0, 0, 3'b000);
  endtask

  // Stalls at every phase of the tile pipeline, each candidate enabled alone.
  // A stall only starts in the cycle after a code enters the FIFO, so with blocks back to back it
  // always finds the tiles in the same state. We therefore hold back the last pixel beat of each tile
  // and release it a set time after a paced W beat, which leaves a gap of 1 to 7 cycles between two
  // tiles' blocks and moves the stall across the endpoint and index stages of the new tile.
  task automatic test_stalls();
    localparam int GAPS = 7;
    localparam int TILES = 8 * GAPS + 1;
    int masks [TILES];
    int release_code;

    watchdog_cycles = 60000;
    for (int t = 0; t < TILES; t++) begin
      masks[t] = 1 << ((t == 0 ? 0 : t - 1) / GAPS);
      plan_tile(3, masks[t], 32'h4000_0000);
    end
    source.tiles_released = 2;
    source.last_beats_released = 1;
    writer.wready_high = 3;
    writer.wready_of = 4;
    writer.wready_period = 12;
    writer.b_latency_min = 1;
    writer.b_latency_max = 10;

    start_up(8'h01, 32'h4000_0000, 32'h3000_0000, 2'b01);
    for (int t = 1; t < TILES; t++) begin
      forever begin
        @(posedge clk);
        if (source.tiles_started > t)
          break;
      end

      // Configuration of the following tile
      if (t + 1 < TILES && masks[t + 1] != masks[t]) begin
        apb_write(REG_CAND_EN, 32'(masks[t + 1]));
        wait_pclk(40);
      end
      source.tiles_released = t + 2;

      // W low for 100 cycles, which fills the FIFO, then one beat every 12 cycles, so that each
      // beat lets the tiles run up to the next code and stall again
      release_code = 64 * t - 12;
      forever begin
        @(posedge clk);
        if (writer.w_count >= release_code - 12)
          break;
      end
      writer.paced_from = cycle + 100;
      writer.wready_paced = 1'b1;
      forever begin
        @(posedge clk);
        if (writer.w_count >= release_code)
          break;
      end

      // Released 10 cycles after the W beat of code 64 t - 12, the last beat arrives one cycle
      // after the reader has finished the previous tile. Each tile of a candidate adds a cycle.
      wait_clk(10 + (t - 1) % GAPS);
      source.last_beats_released = t + 1;
      forever begin
        @(posedge clk);
        if (writer.w_count >= 64 * t + 2)
          break;
      end
      writer.wready_paced = 1'b0;
    end

    source.last_beats_released = PLAN_MAX;
    wait_encoder_done();
    check_counters(TILES, TILES * 64, 0, 0, 0, 0, 3'b000);
  endtask

  // Register map, access errors, counter latency and test mode
  task automatic test_registers();
    logic [11:0] unmapped [10] = '{12'h030, 12'h03C, 12'h040, 12'h100, 12'h204, 12'h408, 12'h80C, 12'hFFC,
                                   12'h001, 12'h006};
    logic [11:0] read_only [8] = '{REG_STATUS, REG_ENC_TILES, REG_ENC_CODES, REG_DEC_TILES, REG_FRAME_ERRORS,
                                   REG_BRESP_ERRORS, REG_RRESP_ERRORS, REG_ID};
    int          reads;

    watchdog_cycles = 20000;
    plan_tile(0, 'hFF, 32'h0600_0000);
    plan_tile(1, 'hFF, 32'h0600_0000);
    source.tiles_released = 2;
    sink.tile_goal = 1;
    reader.base_current = 32'h0700_0000;
    reader.base_previous = 32'h0700_0000;
    expect_pix_ready_low = 1'b1;

    wait_pclk(6);
    @(negedge pclk);
    presetn = 1'b1;
    wait_pclk(8);
    @(negedge clk);
    rst_n = 1'b1;
    wait_pclk(8);

    // Reset values
    apb_check(REG_CTRL, 32'h0, "CTRL");
    apb_check(REG_CAND_EN, 32'hFF, "CAND_EN");
    apb_check(REG_ENC_BASE, 32'h0, "ENC_BASE");
    apb_check(REG_DEC_BASE, 32'h0, "DEC_BASE");
    apb_check(REG_STATUS, 32'h0, "STATUS");
    apb_check(REG_ENC_TILES, 32'h0, "ENC_TILES");
    apb_check(REG_ENC_CODES, 32'h0, "ENC_CODES");
    apb_check(REG_DEC_TILES, 32'h0, "DEC_TILES");
    apb_check(REG_FRAME_ERRORS, 32'h0, "FRAME_ERRORS");
    apb_check(REG_BRESP_ERRORS, 32'h0, "BRESP_ERRORS");
    apb_check(REG_RRESP_ERRORS, 32'h0, "RRESP_ERRORS");
    apb_check(REG_ID, BLOCK_ID, "ID");

    // Writable fields
    apb_write(REG_CTRL, 32'hFFFF_FFFC);
    apb_check(REG_CTRL, 32'h0, "CTRL");
    apb_write(REG_CAND_EN, 32'hFFFF_FF00);
    apb_check(REG_CAND_EN, 32'h0, "CAND_EN");
    apb_write(REG_CAND_EN, 32'hA5);
    apb_check(REG_CAND_EN, 32'hA5, "CAND_EN");
    apb_write(REG_CAND_EN, 32'hFFFF_FF5A);
    apb_check(REG_CAND_EN, 32'h5A, "CAND_EN");
    apb_write(REG_ENC_BASE, 32'hFFFF_FFFF);
    apb_check(REG_ENC_BASE, 32'hFFFF_FC00, "ENC_BASE");
    apb_write(REG_ENC_BASE, 32'h0000_03FF);
    apb_check(REG_ENC_BASE, 32'h0, "ENC_BASE");
    apb_write(REG_ENC_BASE, 32'hA5A5_A5A5);
    apb_check(REG_ENC_BASE, 32'hA5A5_A400, "ENC_BASE");
    apb_write(REG_DEC_BASE, 32'hFFFF_FFFF);
    apb_check(REG_DEC_BASE, 32'hFFFF_FC00, "DEC_BASE");
    apb_write(REG_DEC_BASE, 32'h0000_03FF);
    apb_check(REG_DEC_BASE, 32'h0, "DEC_BASE");
    apb_write(REG_DEC_BASE, 32'h5A5A_5A5A);
    apb_check(REG_DEC_BASE, 32'h5A5A_5800, "DEC_BASE");

    // Read-only and unmapped addresses
    foreach (read_only[i])
      apb_expect_error(1'b1, read_only[i]);
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i]);
      apb_expect_error(1'b1, unmapped[i]);
    end
    apb_check(REG_CTRL, 32'h0, "CTRL after refused writes");
    apb_check(REG_CAND_EN, 32'h5A, "CAND_EN after refused writes");
    apb_check(REG_ENC_BASE, 32'hA5A5_A400, "ENC_BASE after refused writes");
    apb_check(REG_DEC_BASE, 32'h5A5A_5800, "DEC_BASE after refused writes");
    apb_check(REG_STATUS, 32'h0, "STATUS after refused writes");
    apb_check(REG_ENC_TILES, 32'h0, "ENC_TILES after refused writes");
    apb_check(REG_ENC_CODES, 32'h0, "ENC_CODES after refused writes");
    apb_check(REG_DEC_TILES, 32'h0, "DEC_TILES after refused writes");
    apb_check(REG_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after refused writes");
    apb_check(REG_BRESP_ERRORS, 32'h0, "BRESP_ERRORS after refused writes");
    apb_check(REG_RRESP_ERRORS, 32'h0, "RRESP_ERRORS after refused writes");
    apb_check(REG_ID, BLOCK_ID, "ID after refused writes");
    if (source.beats_accepted != 0)
      fail("pixel beats taken while ENC_EN is clear");

    // ENC_EN reaches the core within 40 pclk cycles
    apb_write(REG_CAND_EN, 32'hFF);
    apb_write(REG_ENC_BASE, 32'h0600_0000);
    apb_write(REG_DEC_BASE, 32'h0700_0000);
    wait_pclk(40);
    expect_pix_ready_low = 1'b0;
    apb_write(REG_CTRL, 32'h1);
    wait_pclk(40);
    wait_clk(4);
    if (source.beats_accepted == 0)
      fail("no pixel beat taken 40 pclk cycles after ENC_EN was set");

    // Counters reach prdata within 40 pclk cycles of their event
    forever begin
      @(posedge clk);
      if (source.tile >= 2)
        break;
    end
    apb_poll(REG_ENC_TILES, 32'd2, "ENC_TILES", pix_last_edge);
    wait_encoder_done();
    apb_poll(REG_ENC_CODES, 32'd128, "ENC_CODES", code_edge);
    apb_write(REG_CTRL, 32'h3);
    wait_decoder_done();
    apb_poll(REG_DEC_TILES, 32'd1, "DEC_TILES", smp_last_edge);

    // Clearing DEC_EN stops read requests
    apb_write(REG_CTRL, 32'h1);
    wait_pclk(40);
    wait_clk(4);
    reads = reader.ar_count;
    wait_clk(300);
    if (reader.ar_count != reads || arvalid)
      fail($sformatf("%0d read bursts requested after DEC_EN was cleared", reader.ar_count - reads));

    // Clearing ENC_EN stops the pixel port
    apb_write(REG_CTRL, 32'h0);
    wait_pclk(40);
    wait_clk(4);
    expect_pix_ready_low = 1'b1;
    source.tile_image[2] = 2;
    source.tile_framing[2] = FRAME_GOOD;
    source.tile_count = 3;
    source.tiles_released = 3;
    wait_clk(300);
    if (source.beats_accepted != 512)
      fail("pixel beats taken after ENC_EN was cleared");
    apb_check(REG_STATUS, 32'h0, "STATUS");

    // Test mode with pclk stopped, both clocks low at each switch
    @(negedge pclk);
    pclk_stopped = 1'b1;
    @(negedge clk);
    test_mode = 1'b1;
    apb_write(REG_CAND_EN, 32'hC3);
    apb_check(REG_CAND_EN, 32'hC3, "CAND_EN in test mode");
    apb_check(REG_ID, BLOCK_ID, "ID in test mode");
    @(negedge clk);
    test_mode = 1'b0;
    pclk_stopped = 1'b0;
    apb_check(REG_CAND_EN, 32'hC3, "CAND_EN after test mode");
  endtask

  // Test selection
  initial begin
    string       test_name;
    int unsigned seed;

    // Vectors are read at time zero, before the plans refer to them
    #1;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source.random_state = seed_state(seed, 1);
    sink.random_state = seed_state(seed, 2);
    writer.random_state = seed_state(seed, 3);
    reader.random_state = seed_state(seed, 4);
    test_random = seed_state(seed, 5);
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     test_workload();
      "full_rate":    test_full_rate();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "config":       test_config();
      "registers":    test_registers();
      "stalls":       test_stalls();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s ended at cycle %0d", test_name, cycle);
    finish_run();
  end

endmodule
