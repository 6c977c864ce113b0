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

  // Link partners, all reset by rst_n itself. They take the reset at the same edge as the top and
  // leave it two edges before the top does.
  logic         source_valid;
  logic [127:0] source_data;
  logic         source_last;

  fbc_pixel_source source (
    .clk       (clk),
    .rst_n     (rst_n),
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

  // The sampler expects each tile from the set that the read slave served for it
  int sampler_tile_set;

  assign sampler_tile_set = reader.tile_set[sink.tiles_done % DECODE_TILES_MAX];

  fbc_sampler_sink sink (
    .clk             (clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .smp_last        (smp_last),
    .tiles_requested (reader.tiles_requested),
    .tile_set        (sampler_tile_set)
  );

  fbc_axi_write_slave writer (
    .clk     (clk),
    .rst_n   (rst_n),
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
    .rst_n   (rst_n),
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
  int          start_settle = 0;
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
      fail($sformatf("watchdog: pixel tile %0d beat %0d, codes %0d of %0d, B %0d, reads %0d, sampler tile %0d beat %0d, pix_last beats %0d of %0d",
                     source.tile, source.beat, writer.w_count, writer.codes_expected(), writer.b_count,
                     reader.ar_count, sink.tiles_done, sink.beat, enc_lasts, enc_frame_end));
      finish_run();
    end

  // Core outputs in and out of reset. The top takes the reset at the first edge at which rst_n is
  // low and keeps it to the second edge after rst_n rises, so every handshake output that an edge
  // shows is low when rst_n was low at any of the three edges before. The tiles leave reset one
  // edge after the top, so outputs are judged as running from the fifth edge after the rise.
  // At power-on rst_n is low from time 0 with no falling edge, so a simulation from random flop
  // states clears the synchronizer only at the first edge and the rest of the top at the second.
  logic [2:0] reset_edges = 3'b000;
  int         core_rise_edges = 0;

  always_ff @(posedge clk) begin
    reset_edges <= {reset_edges[1:0], !rst_n};
    core_rise_edges <= rst_n ? core_rise_edges + 1 : 0;

    if (reset_edges != 3'b000 && cycle >= 2 && {pix_ready, smp_valid, awvalid, wvalid, bready, arvalid, rready} !== 7'b0)
      fail($sformatf("rst_n low at the last three edges %b: pix_ready %b smp_valid %b awvalid %b wvalid %b bready %b arvalid %b rready %b",
                     reset_edges, pix_ready, smp_valid, awvalid, wvalid, bready, arvalid, rready));

    if (rst_n && core_rise_edges >= 4) begin
      if ($isunknown({pix_ready, smp_valid, awvalid, wvalid, bready, arvalid, rready}))
        fail("valid or ready output unknown");
      if (bready !== 1'b1)
        fail("enc_axi_bready low out of reset");
      if (rready !== 1'b1)
        fail("dec_axi_rready low out of reset");
      if (expect_pix_ready_low && pix_ready !== 1'b0)
        fail("pix_ready high while ENC_EN is clear or no encoder frame is open");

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

  // Encoder frames. A beat is taken only while the frame last started still has pix_last beats to
  // come; enc_frame_end is the count of pix_last beats since the core reset at which it closes.
  int enc_lasts = 0;
  int enc_frame_end = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      enc_lasts = 0;
      enc_frame_end = 0;
    end else if (pix_valid && pix_ready) begin
      if (enc_lasts >= enc_frame_end)
        fail($sformatf("pixel beat taken with no encoder frame open: %0d pix_last beats since the reset, frame closed at %0d",
                       enc_lasts, enc_frame_end));
      if (pix_last)
        enc_lasts++;
    end
  end

  // Last cycle in which a pixel beat was taken
  int pix_beat_cycle = 0;

  always @(posedge clk)
    if (pix_valid && pix_ready)
      pix_beat_cycle = int'(cycle);

  // Pixel port waits with the source valid. A wait ends in a slot handover, and a wait longer than
  // a slot's reading time ends in one that a stall held back.
  logic measure_waits = 1'b0;
  int   wait_cycles = 0;
  int   wait_longest = 0;
  int   held_handovers = 0;
  int   handovers = 0;
  int   handover_cycle = 0;

  always @(posedge clk) begin
    if (pix_valid && !pix_ready) begin
      wait_cycles++;
    end else if (wait_cycles > 0) begin
      if (pix_valid && pix_ready && wait_cycles >= 16) begin
        handovers++;
        handover_cycle = int'(cycle);
      end
      if (measure_waits) begin
        if (wait_cycles > wait_longest)
          wait_longest = wait_cycles;
        if (wait_cycles > 64 * BLOCK_CYCLES)
          held_handovers++;
      end
      wait_cycles = 0;
    end
  end

  // Register values as written, which a start takes with it
  logic [31:0] enc_base_written = '0;
  logic [31:0] dec_base_written = '0;
  int          enc_count_written = 0;
  int          dec_count_written = 0;

  always @(negedge presetn) begin
    enc_base_written = '0;
    dec_base_written = '0;
    enc_count_written = 0;
    dec_count_written = 0;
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
    case (address)
      REG_ENC_BASE:  enc_base_written = data & 32'hFFFF_FC00;
      REG_DEC_BASE:  dec_base_written = data & 32'hFFFF_FC00;
      REG_ENC_COUNT: enc_count_written = int'(data & COUNT_MASK);
      REG_DEC_COUNT: dec_count_written = int'(data & COUNT_MASK);
      REG_STATUS:    note_clear(data, apb.snapshot_edge + 1);
      default: ;
    endcase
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

  task automatic apb_check_bits(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    logic        error;
    apb.transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %s ended with pslverr", name));
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s read %h, expected %h in the bits %h", name, data, expected & mask, mask));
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
                                int bresp_errors, int rresp_errors, logic [4:0] status);
    wait_pclk(41);
    apb_check(REG_STATUS, 32'(status), "STATUS");
    apb_check(REG_ENC_TILES, enc_tiles, "ENC_TILES");
    apb_check(REG_ENC_CODES, enc_codes, "ENC_CODES");
    apb_check(REG_DEC_TILES, dec_tiles, "DEC_TILES");
    apb_check(REG_FRAME_ERRORS, frame_errors, "FRAME_ERRORS");
    apb_check(REG_BRESP_ERRORS, bresp_errors, "BRESP_ERRORS");
    apb_check(REG_RRESP_ERRORS, rresp_errors, "RRESP_ERRORS");
  endtask

  // Error events at the ports and STATUS clears, in pclk edges (apb.edges). A write ends at the
  // edge after its snapshot_edge, and a read returns the snapshot as it was at its snapshot_edge.
  // A core reset drops the events before it.
  typedef struct {
    int kind;
    int pclk_edge;
    int clk_cycle;
  } error_event_t;

  error_event_t error_log [$];
  int   edge_cycle [int];
  int   clear_edge [3] = '{-1000, -1000, -1000};
  int   sure_clear_edge [3] = '{-1000, -1000, -1000};
  logic core_held = 1'b1;
  int   core_ready_edge = 0;
  int   apb_ready_edge = 0;
  int   rule_reads [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};

  always @(posedge clk) begin
    logic [2:0] seen;
    seen[0] = pix_valid && pix_ready && source.framing_error(source.tile, source.beat);
    seen[1] = bvalid && bready && bresp !== 2'b00;
    seen[2] = rvalid && rready && rresp !== 2'b00;
    for (int n = 0; n < 3; n++)
      if (rst_n && seen[n])
        error_log.push_back('{n, apb.edges, int'(cycle)});
  end

  always @(posedge apb_clock)
    edge_cycle[apb.edges + 1] = int'(cycle);

  // The core reset ends at the second clk edge after rst_n rises, so within two pclk edges
  int core_fall_edge = -1000;

  always @(negedge rst_n) begin
    core_held = 1'b1;
    core_fall_edge = apb.edges;
    error_log.delete();
  end

  always @(posedge rst_n) begin
    core_held = 1'b0;
    core_ready_edge = apb.edges + 2;
  end

  // An APB reset may drop a clear written in the 40 cycles before it, and empties the snapshot
  always @(negedge presetn)
    foreach (sure_clear_edge[n])
      if (sure_clear_edge[n] >= apb.edges - WRITE_CYCLES - 2)
        sure_clear_edge[n] = -1000;

  always @(posedge presetn)
    apb_ready_edge = apb.edges + 4;

  function automatic int error_count(int n);
    int count = 0;
    foreach (error_log[i])
      if (error_log[i].kind == n)
        count++;
    return count;
  endfunction

  // Edge of error i of kind n, the last one for -1, or -1000 where there is none
  function automatic int error_edge(int n, int index = -1);
    int count = 0;
    int found = -1000;
    foreach (error_log[i])
      if (error_log[i].kind == n) begin
        if (count == index)
          return error_log[i].pclk_edge;
        found = error_log[i].pclk_edge;
        count++;
      end
    return index < 0 ? found : -1000;
  endfunction

  function automatic void note_clear(logic [31:0] data, int write_edge);
    for (int n = 0; n < 3; n++)
      if (data[n]) begin
        clear_edge[n] = write_edge;
        sure_clear_edge[n] = write_edge;
      end
  endfunction

  // Error bit n in a read of the snapshot at edge s: 1, 0, or -1 where the rules allow either.
  // An error sets the bit for sure when it came more than 40 cycles after the last clear and 40
  // cycles before the read. The bit is 0 for sure 80 cycles after a clear with no error since, or
  // 40 cycles after a core reset with no error since. A clear written before a core reset ended
  // can't touch the errors after it, since those need a start that is captured with it or later.
  function automatic int error_bit_rule(int n, int s);
    int last_clear;
    if (core_held || s < core_ready_edge + SNAPSHOT_CYCLES || s < apb_ready_edge + SNAPSHOT_CYCLES)
      return -1;
    last_clear = clear_edge[n] < core_ready_edge - 1 ? -1000 : clear_edge[n];
    foreach (error_log[i])
      if (error_log[i].kind == n && error_log[i].pclk_edge > last_clear + WRITE_CYCLES + 1
          && error_log[i].pclk_edge + SNAPSHOT_CYCLES + 1 <= s)
        return 1;
    if (error_count(n) == 0)
      return 0;
    if (error_edge(n) < sure_clear_edge[n] - 1
        && s >= sure_clear_edge[n] + CLEAR_CYCLES && s >= core_ready_edge + CLEAR_CYCLES)
      return 0;
    return -1;
  endfunction

  // An error counter read at edge s counts every event 40 cycles old and none yet to come
  function automatic logic counter_in_bounds(int n, int s, logic [31:0] value, output int low, output int high);
    low = 0;
    high = 0;
    foreach (error_log[i])
      if (error_log[i].kind == n) begin
        if (error_log[i].pclk_edge + SNAPSHOT_CYCLES + 1 <= s)
          low++;
        high++;
      end
    if (core_held || s < core_ready_edge + SNAPSHOT_CYCLES || s < apb_ready_edge + SNAPSHOT_CYCLES)
      return 1'b1;
    return int'(value) >= low && int'(value) <= high;
  endfunction

  // STATUS read held to the rules; bits 31:5 are 0
  task automatic read_status(output logic [31:0] data);
    logic error;
    int   rule;
    apb.transfer(1'b0, REG_STATUS, 32'h0, data, error);
    if (error !== 1'b0)
      fail("read of STATUS ended with pslverr");
    if (data[31:5] !== '0)
      fail($sformatf("STATUS read %h, bits 31:5 set", data));
    for (int n = 0; n < 3; n++) begin
      rule = error_bit_rule(n, apb.snapshot_edge);
      if (rule >= 0) begin
        rule_reads[n][rule]++;
        if (data[n] !== rule[0])
          fail($sformatf("STATUS bit %0d read %b at pclk edge %0d, expected %0d (last clear at %0d, %0d errors since the core reset, the last at %0d)",
                         n, data[n], apb.snapshot_edge, rule, clear_edge[n], error_count(n),
                         error_edge(n)));
      end
    end
  endtask

  localparam logic [11:0] ERROR_COUNTERS [3] = '{REG_FRAME_ERRORS, REG_BRESP_ERRORS, REG_RRESP_ERRORS};

  task automatic read_error_counter(int n, output logic [31:0] data);
    logic error;
    int   low;
    int   high;
    apb.transfer(1'b0, ERROR_COUNTERS[n], 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of error counter %0d ended with pslverr", n));
    if (!counter_in_bounds(n, apb.snapshot_edge, data, low, high))
      fail($sformatf("error counter %0d read %0d at pclk edge %0d, expected %0d to %0d", n, data, apb.snapshot_edge,
                     low, high));
  endtask

  task automatic check_error_counters();
    logic [31:0] data;
    for (int n = 0; n < 3; n++)
      read_error_counter(n, data);
  endtask

  // Read STATUS until error bit n reads the value, at most the given cycles after from_edge, and
  // give the edge of the read that showed it
  task automatic poll_error_bit(int n, logic value, int from_edge, int bound, string what, output int seen_edge);
    logic [31:0] data;
    forever begin
      read_status(data);
      if (data[n] === value) begin
        seen_edge = apb.snapshot_edge;
        break;
      end
      if (apb.snapshot_edge >= from_edge + bound) begin
        fail($sformatf("%s: STATUS bit %0d still %b %0d pclk cycles on", what, n, data[n], apb.snapshot_edge - from_edge));
        seen_edge = apb.snapshot_edge;
        break;
      end
    end
  endtask

  // Clear the bits and read STATUS until each reads 0; the reads before the write show them set
  int clear_latency_longest = 0;

  task automatic clear_and_poll(logic [2:0] bits, string what);
    logic [31:0] data;
    int          write_edge;
    int          seen_edge;
    read_status(data);
    if ((data[2:0] & bits) !== bits)
      fail($sformatf("%s: STATUS read %h before the clear, expected bits %b set", what, data, bits));
    apb_write(REG_STATUS, 32'(bits));
    write_edge = apb.snapshot_edge + 1;
    for (int n = 0; n < 3; n++)
      if (bits[n]) begin
        poll_error_bit(n, 1'b0, write_edge, CLEAR_CYCLES, what, seen_edge);
        if (seen_edge - write_edge > clear_latency_longest)
          clear_latency_longest = seen_edge - write_edge;
      end
  endtask

  // Start frames with the registers as written. An encoder start is written only while the pixel
  // source is quiet or the open frame has ended, and a source that waits for a start written in
  // mid-frame goes on only 40 pclk cycles later, so that no beat falls between the two frames.
  // A copy loaded in the first three pclk cycles of a core reset is never captured, so the START
  // write ends after them also when the reset was shorter.
  task automatic start_frames(logic [1:0] which);
    wait (rst_n === 1'b1);
    while (apb.edges < core_fall_edge + 3)
      @(posedge pclk);
    if (which[0])
      enc_frame_end = enc_lasts + enc_count_written;
    apb_write(REG_START, 32'(which));
    if (which[1])
      reader.start_frame(dec_base_written, dec_count_written, int'(cycle) + start_settle);
  endtask

  task automatic wait_frame_end();
    wait (enc_lasts >= enc_frame_end);
  endtask

  // Plans
  logic [31:0] plan_base = '0;
  int          plan_index = 0;

  task automatic clear_plans();
    source.tile_count = 0;
    source.tiles_released = 0;
    writer.tile_count = 0;
  endtask

  task automatic plan_frame(logic [31:0] base);
    plan_base = base & 32'hFFFF_FC00;
    plan_index = 0;
  endtask

  // Every tile that ends with pix_last takes the next index, and only a good one is stored
  task automatic plan_tile(int image, int mask, framing_t framing = FRAME_GOOD, int cut = 0);
    source.tile_image[source.tile_count] = image;
    source.tile_framing[source.tile_count] = framing;
    source.tile_cut[source.tile_count] = cut;
    source.tile_count++;
    if (framing == FRAME_GOOD) begin
      writer.tile_record[writer.tile_count] = writer.find_record(image, mask);
      writer.tile_address[writer.tile_count] = plan_base + 32'(1024 * plan_index);
      writer.tile_count++;
    end
    if (framing == FRAME_LAST_RUN)
      plan_index += cut;
    else if (framing != FRAME_ABANDONED)
      plan_index++;
  endtask

  // Release both resets, program both frames and start them. The start carries the registers
  // written before it, so nothing waits for the configuration to arrive.
  task automatic start_up(logic [7:0] cand_en, logic [31:0] enc_base, logic [31:0] dec_base, logic [1:0] ctrl,
                          int enc_count, int dec_count);
    wait_pclk(6);
    @(negedge pclk);
    presetn = 1'b1;
    wait_pclk(8);
    @(negedge clk);
    rst_n = 1'b1;

    apb_write(REG_CAND_EN, 32'(cand_en));
    apb_write(REG_ENC_BASE, enc_base);
    apb_write(REG_DEC_BASE, dec_base);
    apb_write(REG_ENC_COUNT, enc_count);
    apb_write(REG_DEC_COUNT, dec_count);
    apb_write(REG_CTRL, 32'(ctrl));
    start_frames(START_ENC | START_DEC);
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
    plan_frame(32'h1234_5C00);
    for (int t = 0; t < 16; t++)
      plan_tile(t % 12, 'hFF);
    source.tiles_released = 16;
    writer.wready_high = 2;
    writer.wready_of = 3;
    writer.b_latency_min = 100;
    writer.b_latency_max = 100;
    sink.tile_goal = 12;

    start_up(8'hFF, 32'h1234_5C00, 32'h2000_0000, 2'b11, 16, 12);
    wait_encoder_done();
    wait_decoder_done();

    figure = real'(writer.ready_cycles) / real'(writer.codes_expected() - 1);
    $display("workload: %0d codes, %0d W-ready cycles, %0d decoded tiles", writer.w_count, writer.ready_cycles,
             sink.tiles_done);
    $display("FIGURE ready_cycles_per_block %.2f", figure);
    if (figure > BLOCK_CYCLES)
      fail($sformatf("ready_cycles_per_block %.2f is above %0d", figure, BLOCK_CYCLES));
    check_counters(16, 1024, 12, 0, 0, 0, 5'b0);
  endtask

  // Every ready high: one code a block time, a pixel port that keeps pace, 256-cycle sampler tiles
  task automatic test_full_rate();
    int span;
    int widest;

    watchdog_cycles = 8000;
    plan_frame(32'h0000_0000);
    for (int t = 0; t < 8; t++)
      plan_tile(4 + t, 'hFF);
    source.tiles_released = 8;

    // With four lanes the port takes a beat every cycle, so pix_ready never falls after the first tile.
    // With two, the free slot fills at a beat a cycle and pix_ready then waits for the reader.
    source.check_ready = LANES == 4;
    source.check_from_tile = 1;
    writer.b_latency_min = 100;
    writer.b_latency_max = 100;
    sink.tile_goal = 6;
    sink.check_stream = 1'b1;

    start_up(8'hFF, 32'h0000_0000, 32'h0004_0000, 2'b11, 8, 6);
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
    check_counters(8, 512, 6, 0, 0, 0, 5'b0);
  endtask

  // rst_n low at exactly the given number of rising edges of clk, back once the core is out. The
  // plans are cleared in reset, because the partners leave it at the first edge after the rise.
  task automatic pulse_core_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    clear_plans();
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  // Core reset alone in mid-traffic, then an access in the first cycle after it. A core reset
  // closes both frames, so each is started again once the reset is over.
  task automatic test_core_reset();
    localparam int BUSY_RESETS = 16;
    int images [4] = '{5, 7, 8, 9};
    int trigger;
    int length;

    watchdog_cycles = 60000;
    plan_frame(32'h0100_0000);
    for (int t = 0; t < 6; t++)
      plan_tile(t, 'hFF);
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

    start_up(8'hFF, 32'h0100_0000, 32'h0200_0000, 2'b11, 6, 6);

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
    plan_frame(32'h0100_0000);
    for (int t = 0; t < 6; t++)
      plan_tile(t, 'hFF);
    source.tiles_released = 6;
    start_frames(START_ENC | START_DEC);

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
    apb_write(REG_ENC_COUNT, 7);
    apb_write(REG_DEC_COUNT, 3);

    // Tile and decoder indices start again from 0
    clear_plans();
    plan_frame(32'hFFFF_0000);
    for (int t = 0; t < 4; t++)
      plan_tile(images[t], 'h3C);
    source.tiles_released = 4;
    sink.tile_goal = 3;
    wait_pclk(12);

    // Registers keep their values, and the pixel source offers a beat at once, which must wait for
    // the start because the reset closed both frames
    @(negedge clk);
    rst_n = 1'b1;
    apb_check(REG_CAND_EN, 32'h3C, "CAND_EN after core reset");
    apb_check(REG_CTRL, 32'h3, "CTRL after core reset");
    apb_check(REG_ENC_BASE, 32'hFFFF_0000, "ENC_BASE after core reset");
    apb_check(REG_DEC_BASE, 32'h0300_0000, "DEC_BASE after core reset");
    apb_check(REG_ENC_COUNT, 32'd7, "ENC_COUNT after core reset");
    apb_check(REG_DEC_COUNT, 32'd3, "DEC_COUNT after core reset");
    wait_pclk(41);
    apb_check(REG_STATUS, 32'h0, "STATUS after core reset");
    if (reader.ar_count != 0)
      fail("read requested after a core reset with no decoder frame started");
    start_frames(START_ENC | START_DEC);

    wait_encoder_done();
    wait_decoder_done();
    check_counters(4, 256, 3, 0, 0, 0, STATUS_ENC_OPEN);

    // All candidates again from the next tile, and shorter frames after the resets below
    apb_write(REG_CAND_EN, 32'hFF);
    apb_write(REG_ENC_COUNT, 2);
    apb_write(REG_DEC_COUNT, 1);
    wait_pclk(40);

    // Reset during a stall, in the middle of the second of three more tiles of the open frame.
    // With W ready low the FIFO's eight codes are made within about 70 cycles, so after 100 the
    // pipeline is stalled with a block in every stage of the tiles.
    for (int t = 0; t < 3; t++)
      plan_tile(t, 'hFF);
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
      plan_frame(32'hFFFF_0000);
      plan_tile(delay, 'hFF);
      plan_tile(delay + 4, 'hFF);
      source.tiles_released = 2;
      start_frames(START_ENC | START_DEC);
      forever begin
        @(posedge clk);
        if (writer.w_count >= 72 && wvalid && wready)
          break;
      end
      wait_clk(delay);
      $display("core reset %0d cycles after a W beat at cycle %0d: code %0d", delay, cycle, writer.w_count);
      pulse_core_reset(2);
    end

    // Resets of two to five cycles with both AXI4 ports busy: a write burst open with its next W
    // beat waiting for wready, read data due, and sampler and pixel beats taken in the last eight
    // cycles. rst_n falls and rises at a random point of the clk period. The first tile of each
    // frame is written and decoded whole before the next reset.
    writer.awready_percent = 80;
    writer.wready_high = 1;
    writer.wready_of = 2;
    writer.b_latency_min = 1;
    writer.b_latency_max = 40;
    reader.arready_percent = 80;
    reader.r_latency_min = 1;
    reader.r_latency_max = 20;
    reader.r_gap_percent = 10;
    sink.ready_percent = 90;
    apb_write(REG_ENC_COUNT, 3);
    apb_write(REG_DEC_COUNT, 8);
    for (int i = 0; i < BUSY_RESETS; i++) begin
      length = 2 + i % 4;
      plan_frame(32'hFFFF_0000);
      for (int t = 0; t < 3; t++)
        plan_tile((i + 5 * t) % 12, 'hFF);
      source.tiles_released = 3;
      sink.tile_goal = 8;
      start_frames(START_ENC | START_DEC);
      forever begin
        @(negedge clk);
        if (writer.w_count >= 64 && sink.tiles_done >= 1 && wvalid && !wready && reader.r_due.size() > 0
            && int'(cycle) - pix_beat_cycle <= 8 && int'(cycle) - sink.last_accept_cycle <= 8)
          break;
      end
      #(period_ns * draw(test_random, 5, 45) / 100.0);
      rst_n = 1'b0;
      $display("core reset of %0d cycles with both AXI4 ports busy at cycle %0d: code %0d waiting, %0d read bursts due, pixel tile %0d beat %0d, sampler tile %0d beat %0d",
               length, cycle, writer.w_count, reader.r_due.size(), source.tile, source.beat, sink.tiles_done,
               sink.beat);
      repeat (length) @(posedge clk);
      clear_plans();
      #(period_ns * draw(test_random, 5, 95) / 100.0);
      rst_n = 1'b1;
      repeat (3) @(posedge clk);
    end
    sink.tile_goal = 1;
    apb_write(REG_ENC_COUNT, 2);
    apb_write(REG_DEC_COUNT, 1);

    // Tile indices from 0 again after the last
    clear_plans();
    plan_frame(32'hFFFF_0000);
    plan_tile(10, 'hFF);
    plan_tile(11, 'hFF);
    source.tiles_released = 2;
    start_frames(START_ENC | START_DEC);
    wait_encoder_done();
    wait_decoder_done();
    check_counters(2, 128, 1, 0, 0, 0, 5'b0);
  endtask

  // APB reset alone in mid-traffic: defaults, then reprogram and go on. The core's frames outlive
  // it, and ENC_BASE written afterwards waits for the next start.
  task automatic test_apb_reset();
    watchdog_cycles = 15000;
    plan_frame(32'h0800_0000);
    for (int t = 0; t < 3; t++)
      plan_tile(t, 'hFF);
    plan_tile(1, 'h81);
    plan_tile(2, 'h81);
    plan_tile(6, 'h81);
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

    start_up(8'hFF, 32'h0800_0000, 32'h0A00_0000, 2'b11, 6, 5);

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
    apb_check(REG_ENC_COUNT, 32'h0, "ENC_COUNT after APB reset");
    apb_check(REG_DEC_COUNT, 32'h0, "DEC_COUNT after APB reset");
    apb_check(REG_ID, BLOCK_ID, "ID after APB reset");

    // New enables from the fourth tile on
    apb_write(REG_CAND_EN, 32'h81);
    apb_write(REG_ENC_BASE, 32'h0900_0000);
    apb_write(REG_DEC_BASE, 32'h0A00_0000);
    wait_pclk(40);
    apb_check_bits(REG_STATUS, 32'(STATUS_ENC_OPEN), 32'(STATUS_ENC_OPEN), "STATUS.ENC_OPEN after APB reset");
    apb_write(REG_CTRL, 32'h3);
    wait_pclk(40);
    source.tiles_released = 6;

    wait_encoder_done();
    wait_decoder_done();
    check_counters(6, 384, 5, 0, 0, 0, 5'b0);
  endtask

  // Random back-pressure on every port
  task automatic test_backpressure();
    watchdog_cycles = 40000;
    plan_frame(32'h2000_0000);
    for (int t = 0; t < 6; t++)
      plan_tile(6 + t, 'hFF);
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

    start_up(8'hFF, 32'h2000_0000, 32'h3000_0000, 2'b11, 6, 4);
    wait_encoder_done();
    wait_decoder_done();
    $display("back-pressure: outstanding bursts at most %0d", writer.outstanding_peak);
    check_counters(6, 384, 4, 0, 0, 0, 5'b0);
  endtask

  // Response errors and framing errors. A tile that ends with pix_last keeps its index whether it
  // is stored or dropped: tile 5 ends on its 200th beat, and tiles 6 and 7 go to 6 KB and 7 KB.
  task automatic test_errors();
    watchdog_cycles = 20000;
    plan_frame(32'h0400_0000);
    plan_tile(4, 'hFF);
    plan_tile(5, 'hFF, FRAME_EARLY_LAST, 254);
    plan_tile(6, 'hFF);
    plan_tile(9, 'hFF, FRAME_EARLY_LAST, 0);
    plan_tile(7, 'hFF, FRAME_MISSING_LAST, 12);
    plan_tile(8, 'hFF, FRAME_EARLY_LAST, 199);
    plan_tile(10, 'hFF);
    plan_tile(11, 'hFF);
    plan_tile(0, 'hFF);
    source.tiles_released = 7;
    writer.b_latency_min = 1;
    writer.b_latency_max = 20;
    writer.b_error_burst = '{50, 60, -1, -1};
    writer.b_error_resp = '{2'b10, 2'b11, 2'b10, 2'b10};
    reader.r_error_beat = '{5, 70, 127, -1};
    reader.r_error_resp = '{2'b10, 2'b11, 2'b10, 2'b10};
    reader.r_latency_min = 1;
    reader.r_latency_max = 8;
    sink.tile_goal = 2;

    // Framing errors of every kind, with the decoder's frame open but DEC_EN clear
    start_up(8'hFF, 32'h0400_0000, 32'h0500_0000, 2'b01, 9, 2);
    wait_codes(192);
    check_counters(3, 192, 0, 4, 0, 0, STATUS_FRAME_ERR | STATUS_ENC_OPEN | STATUS_DEC_OPEN);

    // Write response errors, and the frame ends on its ninth pix_last
    source.tiles_released = 9;
    wait_encoder_done();
    check_counters(5, 320, 0, 4, 2, 0, STATUS_FRAME_ERR | STATUS_BRESP_ERR | STATUS_DEC_OPEN);

    // Read response errors
    apb_write(REG_CTRL, 32'h3);
    wait_decoder_done();
    if (reader.r_errors_sent != 3)
      fail($sformatf("%0d read error beats sent, expected 3", reader.r_errors_sent));
    check_counters(5, 320, 2, 4, 2, 3, STATUS_FRAME_ERR | STATUS_BRESP_ERR | STATUS_RRESP_ERR);

    // Status and counters clear with a core reset
    @(negedge clk);
    rst_n = 1'b0;
    clear_plans();
    sink.tile_goal = 0;
    reader.r_error_beat = '{-1, -1, -1, -1};
    wait_pclk(12);
    @(negedge clk);
    rst_n = 1'b1;
    check_counters(0, 0, 0, 0, 0, 0, 5'b0);
  endtask

  // Encoder frames of different bases and lengths with enables changed between tiles, decoder
  // frames, and a start in mid-frame on both sides. The two sides run in their own threads.
  task automatic test_config();
    int          images [17] = '{10, 10, 3, 3, 3, 3, 3, 3, 3, 3, 3, 10, 10, 10, 10, 10, 10};
    int          masks [17] = '{'hFF, 'h00, 'h01, 'h02, 'h04, 'h08, 'h10, 'h20, 'h40, 'h80, 'h00,
                                'hFE, 'hFC, 'h80, 'h06, 'h5A, 'h01};
    int          frame_of [17] = '{0, 0, 1, 1, 1, 2, 2, 3, 3, 4, 4, 4, 5, 5, 6, 6, 6};
    logic [31:0] frame_bases [8] = '{32'h0, 32'h0010_0000, 32'h7FFF_F000, 32'h1234_57FF, 32'hFFFF_F800,
                                     32'h0C00_0000, 32'h0C00_0400, 32'h0D00_0000};
    int          frame_counts [8] = '{2, 3, 2, 2, 3, 2, 3, 'h101};

    watchdog_cycles = 25000;
    for (int t = 0; t < 17; t++) begin
      if (t == 0 || frame_of[t] != frame_of[t - 1])
        plan_frame(frame_bases[frame_of[t]]);
      plan_tile(images[t], masks[t]);
    end
    plan_frame(frame_bases[7]);
    plan_tile(2, 'hFF);
    plan_tile(3, 'hFF, FRAME_ABANDONED, 137);
    plan_frame(32'h0E00_0000);
    plan_tile(4, 'hFF);
    source.tiles_released = 1;
    writer.wready_high = 5;
    writer.wready_of = 6;
    writer.b_latency_min = 1;
    writer.b_latency_max = 60;
    reader.arready_percent = 70;
    reader.r_latency_min = 1;
    reader.r_latency_max = 30;
    sink.tile_goal = 1000;
    sink.ready_percent = 80;

    start_up(8'(masks[0]), frame_bases[0], 32'h3000_0000, 2'b11, frame_counts[0], 4);
    fork
      begin
        for (int t = 1; t < 17; t++) begin
          forever begin
            @(posedge clk);
            if (source.tiles_started >= t)
              break;
          end

          // Tile t-1 has its configuration, so tile t's is written now
          if (masks[t] != masks[t - 1])
            apb_write(REG_CAND_EN, 32'(masks[t]));

          if (frame_of[t] != frame_of[t - 1]) begin
            // Tile t opens a frame. The source offers it at once, and the port stays shut until the
            // start, which also carries the new CAND_EN.
            source.tiles_released = t + 1;
            wait_frame_end();

            // Twice, every code of the closed frame is written first, so that both slots are free
            // and only the closed frame keeps pix_ready low
            if (frame_of[t] == 3 || frame_of[t] == 6) begin
              forever begin
                @(posedge clk);
                if (writer.w_count >= 64 * t)
                  break;
              end
              expect_pix_ready_low = 1'b1;
              wait_pclk(41);
              apb_check_bits(REG_STATUS, 32'h0, 32'(STATUS_ENC_OPEN), "STATUS.ENC_OPEN between frames");
              expect_pix_ready_low = 1'b0;
            end
            start_frames(START_ENC);
            if (frame_of[t] == 3) begin
              wait_pclk(41);
              apb_check_bits(REG_STATUS, 32'(STATUS_ENC_OPEN), 32'(STATUS_ENC_OPEN), "STATUS.ENC_OPEN in a frame");
            end
          end else begin
            // The next frame's base and count go in while this frame has a tile to come
            if (t == 1 || frame_of[t - 2] != frame_of[t]) begin
              apb_write(REG_ENC_BASE, frame_bases[frame_of[t] + 1]);
              apb_write(REG_ENC_COUNT, frame_counts[frame_of[t] + 1]);
            end
            if (masks[t] != masks[t - 1])
              wait_pclk(40);
            source.tiles_released = t + 1;
          end
        end

        // A start after 137 beats of the second tile of a frame of 257: that tile gives no codes
        // and no framing error
        wait_frame_end();
        apb_write(REG_CAND_EN, 32'hFF);
        source.tiles_released = 19;
        start_frames(START_ENC);
        forever begin
          @(posedge clk);
          if (source.tile >= 19)
            break;
        end
        // The old frame takes beats until the start arrives, so the source waits for it
        apb_write(REG_ENC_BASE, 32'h0E00_0000);
        apb_write(REG_ENC_COUNT, 1);
        start_frames(START_ENC);
        wait_pclk(41);
        source.tiles_released = 20;

        // The next tile must start from beat 0, so it is whole and gives no framing error
        forever begin
          @(posedge clk);
          if (source.tile >= 20)
            break;
        end
        wait_clk(1500);
        apb_check(REG_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a start in mid-tile");
        if (!writer.done())
          fail($sformatf("tile after a start in mid-tile: %0d of its 64 codes written", writer.w_count - 18 * 64));
        wait_encoder_done();
      end

      begin
        int reads;

        // Exactly DEC_COUNT tiles, then no request
        forever begin
          @(posedge clk);
          if (sink.tiles_done >= 4)
            break;
        end
        wait_clk(300);
        if (reader.tiles_requested != 4 || arvalid)
          fail($sformatf("%0d decoder tiles requested in a frame of 4", reader.tiles_requested));
        apb_check_bits(REG_STATUS, 32'h0, 32'(STATUS_DEC_OPEN), "STATUS.DEC_OPEN after a decoder frame");

        // A second start reads from its own base from tile 0. Its count is more than it gets before
        // the start below. The base and count of the frame after it are written once the start has
        // surely reached the core, and must not touch it.
        apb_write(REG_DEC_BASE, 32'h3100_0000);
        apb_write(REG_DEC_COUNT, 'h101);
        start_frames(START_DEC);
        wait_pclk(41);
        apb_write(REG_DEC_BASE, 32'h0000_0400);
        apb_write(REG_DEC_COUNT, 3);

        // Clearing DEC_EN holds the frame, which goes on where it stopped
        forever begin
          @(posedge clk);
          if (reader.ar_count >= 16 * 5 + 4)
            break;
        end
        apb_write(REG_CTRL, 32'h1);
        wait_pclk(40);
        wait_clk(4);
        reads = reader.ar_count;
        wait_clk(300);
        if (reader.ar_count != reads || arvalid)
          fail($sformatf("%0d read bursts requested after DEC_EN was cleared", reader.ar_count - reads));
        apb_check_bits(REG_STATUS, 32'(STATUS_DEC_OPEN), 32'(STATUS_DEC_OPEN), "STATUS.DEC_OPEN with DEC_EN clear");
        apb_write(REG_CTRL, 32'h3);

        // A start just after the first burst of a tile: the rest of that tile still comes from the
        // old frame, and tile 0 of the new one follows at the next tile boundary
        forever begin
          @(posedge clk);
          if (reader.tiles_requested >= 7 && reader.ar_count % 16 == 1)
            break;
        end
        start_frames(START_DEC);
        forever begin
          @(posedge clk);
          if (reader.frame_closed() && sink.tiles_done >= reader.tiles_requested)
            break;
        end
        wait_clk(300);
        if (arvalid || smp_valid || sink.tiles_done != reader.tiles_requested)
          fail($sformatf("decoder still busy after its last frame: %0d tiles read, %0d streamed",
                         reader.tiles_requested, sink.tiles_done));
        $display("config: %0d decoder tiles, %0d of them begun in the old frame after the start was written",
                 reader.tiles_requested, reader.late_old_tiles);
      end
    join

    apb_check(REG_ENC_BASE, 32'h0E00_0000, "ENC_BASE");
    check_counters(19, 19 * 64, reader.tiles_requested, 0, 0, 0, 5'b0);
  endtask

  // Stalls at every phase of the tile pipeline, each candidate enabled alone.
  // A stall only starts in the cycle after a code enters the FIFO, so with blocks back to back it
  // always finds the tiles in the same state. We therefore hold back the last pixel beat of each tile
  // and release it a set time after a paced W beat, which leaves a gap of 1 to 7 cycles between two
  // tiles' blocks and moves the stall across the endpoint and index stages of the new tile.
  // Beside them the decoder reads a frame of 258 tiles to its end, so that bit 8 of DEC_COUNT
  // decides where it closes, and then a frame of no tiles, which must read nothing.
  task automatic test_stalls();
    localparam int GAPS = 7;
    localparam int TILES = 8 * GAPS + 1;
    localparam int SPAN_TILES = 10;
    localparam int AIM_TILES = 28;
    localparam int DECODE_TILES = 258;
    int   masks [TILES];
    int   release_code;
    int   count;
    int   first;
    int   slot_cycles;
    int   lead;
    int   lead_free;
    int   lead_held;
    logic held;

    watchdog_cycles = 100000;
    plan_frame(32'h4000_0000);
    for (int t = 0; t < TILES; t++) begin
      masks[t] = 1 << ((t == 0 ? 0 : t - 1) / GAPS);
      plan_tile(3, masks[t]);
    end
    source.tiles_released = 2;
    source.last_beats_released = 1;
    writer.wready_high = 3;
    writer.wready_of = 4;
    writer.wready_period = 12;
    writer.b_latency_min = 1;
    writer.b_latency_max = 10;
    sink.tile_goal = DECODE_TILES;

    start_up(8'h01, 32'h4000_0000, 32'h3000_0000, 2'b11, TILES, DECODE_TILES);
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
    hold_sampler();
    check_counters(TILES, TILES * 64, sink.tile_goal, 0, 0, 0, STATUS_DEC_OPEN);
    sink.tile_goal = DECODE_TILES;

    // W ready low for random spans of 50 to 400 cycles with the pixel source always valid, so
    // that stalls meet slot handovers while the other slot is full and pixels wait
    apb_write(REG_CAND_EN, 32'hFF);
    apb_write(REG_ENC_BASE, 32'h4100_0000);
    apb_write(REG_ENC_COUNT, SPAN_TILES);
    plan_frame(32'h4100_0000);
    for (int t = 0; t < SPAN_TILES; t++)
      plan_tile(t, 'hFF);
    writer.low_span_min = 50;
    writer.low_span_max = 400;
    writer.high_span_min = 20;
    writer.high_span_max = 300;
    writer.wready_spans = 1'b1;
    source.tiles_released = TILES + SPAN_TILES;
    measure_waits = 1'b1;
    start_frames(START_ENC);
    wait_encoder_done();
    measure_waits = 1'b0;

    $display("stall spans: %0d spans of W ready low, longest pixel wait %0d cycles, %0d handovers held by a stall",
             writer.low_spans, wait_longest, held_handovers);
    if (held_handovers == 0)
      fail($sformatf("no stall held a slot handover: the pixel port never waited longer than %0d cycles",
                     64 * BLOCK_CYCLES));
    hold_sampler();
    check_counters(TILES + SPAN_TILES, (TILES + SPAN_TILES) * 64, sink.tile_goal, 0, 0, 0, STATUS_DEC_OPEN);
    sink.tile_goal = DECODE_TILES;

    // Stalls aimed at the reader's last block. With W ready high the handovers come one slot time
    // apart, and a long span of W ready low that begins a lead of G cycles before the next one holds
    // it only if the FIFO fills before the reader's last step. A stall starts only in the cycle after
    // a code enters the FIFO, so the least G that holds the handover starts the stall within the
    // last block time before it, while the other slot is full and pixels wait.
    apb_write(REG_ENC_BASE, 32'h4200_0000);
    apb_write(REG_ENC_COUNT, AIM_TILES);
    plan_frame(32'h4200_0000);
    for (int t = 0; t < AIM_TILES; t++)
      plan_tile(t % 12, 'hFF);
    writer.wready_spans = 1'b0;
    writer.window_from = 0;
    writer.window_to = 0;
    writer.wready_window = 1'b1;
    source.tiles_released = TILES + SPAN_TILES + AIM_TILES;
    start_frames(START_ENC);

    count = handovers;
    wait (handovers == count + 2);
    first = handover_cycle;
    wait (handovers == count + 3);
    slot_cycles = handover_cycle - first;
    $display("aimed stalls: handovers %0d cycles apart at full rate", slot_cycles);
    if (slot_cycles != 64 * BLOCK_CYCLES)
      fail($sformatf("handovers %0d cycles apart with W ready high, expected %0d", slot_cycles, 64 * BLOCK_CYCLES));

    aimed_stall(slot_cycles, 0, held);
    if (held)
      fail("a span of W ready low from the expected handover on held that handover");
    aimed_stall(slot_cycles, 200, held);
    if (!held)
      fail("a span of W ready low from 200 cycles before the expected handover did not hold it");
    lead_free = 0;
    lead_held = 200;
    while (lead_held - lead_free > 1) begin
      lead = (lead_free + lead_held) / 2;
      aimed_stall(slot_cycles, lead, held);
      if (held)
        lead_held = lead;
      else
        lead_free = lead;
    end
    for (int i = 0; i < 2; i++) begin
      aimed_stall(slot_cycles, lead_held, held);
      if (!held)
        fail($sformatf("a span of W ready low from %0d cycles before the handover held it once, not again",
                       lead_held));
    end
    $display("aimed stalls: W ready low from %0d cycles before a handover stalls the reader in its last block",
             lead_held);

    writer.window_from = 0;
    writer.window_to = 0;
    wait_encoder_done();
    wait_decoder_done();
    wait_clk(300);
    if (reader.tiles_requested != DECODE_TILES || arvalid)
      fail($sformatf("%0d decoder tiles requested in a frame of %0d", reader.tiles_requested, DECODE_TILES));
    check_counters(TILES + SPAN_TILES + AIM_TILES, (TILES + SPAN_TILES + AIM_TILES) * 64, DECODE_TILES, 0, 0, 0,
                   5'b0);

    // A decoder frame of no tiles is closed at once
    apb_write(REG_DEC_COUNT, 0);
    start_frames(START_DEC);
    wait_pclk(41);
    wait_clk(300);
    if (reader.tiles_requested != DECODE_TILES || arvalid)
      fail("read requested in a decoder frame of no tiles");
    apb_check(REG_STATUS, 32'h0, "STATUS after a decoder frame of no tiles");
  endtask

  // The sampler stops at the end of its tile, so that DEC_TILES holds still while it is read
  task automatic hold_sampler();
    sink.tile_goal = sink.tiles_done + 1;
    for (int i = 0; i < 600 && sink.tiles_done < sink.tile_goal; i++)
      @(posedge clk);
  endtask

  // One aimed stall: W ready low for a random 250 to 400 cycles from lead cycles before the
  // expected handover, and whether the handover came late
  task automatic aimed_stall(int slot_cycles, int lead, output logic held);
    int count;
    int expected;

    forever begin
      count = handovers;
      wait (handovers != count);
      if (handover_cycle >= writer.window_to + 16)
        break;
    end
    expected = handover_cycle + slot_cycles;
    writer.window_from = expected - lead;
    writer.window_to = expected - lead + draw(test_random, 250, 400);
    count = handovers;
    wait (handovers != count);
    held = handover_cycle > expected + 2;
    if (!held && handover_cycle < expected - 2)
      fail($sformatf("handover at cycle %0d, expected at %0d", handover_cycle, expected));
    $display("aimed stalls: lead %0d, W ready low for %0d cycles, handover %0d cycles late", lead,
             writer.window_to - writer.window_from, handover_cycle - expected);
  endtask

  // Register map, access errors, counter latency, frame starts and test mode
  task automatic test_registers();
    logic [11:0] unmapped [10] = '{12'h03A, 12'h03C, 12'h040, 12'h100, 12'h204, 12'h408, 12'h80C, 12'hFFC,
                                   12'h001, 12'h006};
    logic [11:0] read_only [7] = '{REG_ENC_TILES, REG_ENC_CODES, REG_DEC_TILES, REG_FRAME_ERRORS,
                                   REG_BRESP_ERRORS, REG_RRESP_ERRORS, REG_ID};
    int          reads;

    watchdog_cycles = 20000;
    plan_frame(32'h0600_0000);
    plan_tile(0, 'hFF);
    plan_tile(1, 'hFF);
    source.tiles_released = 2;
    sink.tile_goal = 1;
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
    apb_check(REG_ENC_COUNT, 32'h0, "ENC_COUNT");
    apb_check(REG_DEC_COUNT, 32'h0, "DEC_COUNT");
    apb_check(REG_START, 32'h0, "START");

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
    apb_write(REG_ENC_COUNT, 32'hFFFF_FFFF);
    apb_check(REG_ENC_COUNT, 32'h003F_FFFF, "ENC_COUNT");
    apb_write(REG_ENC_COUNT, 32'hA5A5_A5A5);
    apb_check(REG_ENC_COUNT, 32'h0025_A5A5, "ENC_COUNT");
    apb_write(REG_DEC_COUNT, 32'hFFFF_FFFF);
    apb_check(REG_DEC_COUNT, 32'h003F_FFFF, "DEC_COUNT");
    apb_write(REG_DEC_COUNT, 32'h5A5A_5A5A);
    apb_check(REG_DEC_COUNT, 32'h001A_5A5A, "DEC_COUNT");
    apb_write(REG_START, 32'h0);
    apb_check(REG_START, 32'h0, "START");

    // STATUS takes a write without an error, and its bits stay 0
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    wait_pclk(CLEAR_CYCLES);
    apb_check(REG_STATUS, 32'h0, "STATUS after a write");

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
    apb_check(REG_ENC_COUNT, 32'h0025_A5A5, "ENC_COUNT after refused writes");
    apb_check(REG_DEC_COUNT, 32'h001A_5A5A, "DEC_COUNT after refused writes");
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

    // ENC_EN alone opens no frame
    apb_write(REG_CAND_EN, 32'hFF);
    apb_write(REG_ENC_BASE, 32'h0600_0000);
    apb_write(REG_DEC_BASE, 32'h0700_0000);
    apb_write(REG_ENC_COUNT, 3);
    apb_write(REG_DEC_COUNT, 8);
    apb_write(REG_CTRL, 32'h1);
    wait_pclk(40);
    wait_clk(4);
    if (source.beats_accepted != 0)
      fail("pixel beats taken with ENC_EN set before any start");
    apb_check(REG_STATUS, 32'h0, "STATUS before a start");

    // The start reaches the core within 40 pclk cycles
    expect_pix_ready_low = 1'b0;
    start_frames(START_ENC);
    wait_pclk(40);
    wait_clk(4);
    if (source.beats_accepted == 0)
      fail("no pixel beat taken 40 pclk cycles after START");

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
    start_frames(START_DEC);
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

    // Clearing ENC_EN stops the pixel port and keeps the frame open
    apb_write(REG_CTRL, 32'h0);
    wait_pclk(40);
    wait_clk(4);
    expect_pix_ready_low = 1'b1;
    plan_tile(2, 'hFF);
    source.tiles_released = 3;
    wait_clk(300);
    if (source.beats_accepted != 512)
      fail("pixel beats taken after ENC_EN was cleared");
    apb_check(REG_STATUS, 32'(STATUS_ENC_OPEN | STATUS_DEC_OPEN), "STATUS");

    // ENC_EN set again resumes the frame within 40 pclk cycles, and its third tile ends it
    expect_pix_ready_low = 1'b0;
    apb_write(REG_CTRL, 32'h1);
    wait_pclk(40);
    wait_clk(4);
    if (source.beats_accepted == 512)
      fail("no pixel beat taken 40 pclk cycles after ENC_EN was set");
    wait_encoder_done();
    expect_pix_ready_low = 1'b1;

    // A frame of no tiles is closed at once
    source.tile_image[3] = 3;
    source.tile_framing[3] = FRAME_GOOD;
    source.tile_count = 4;
    source.tiles_released = 4;
    apb_write(REG_ENC_COUNT, 0);
    start_frames(START_ENC);
    wait_pclk(41);
    wait_clk(300);
    if (source.beats_accepted != 768)
      fail("pixel beats taken in a frame of no tiles");
    apb_check(REG_STATUS, 32'(STATUS_DEC_OPEN), "STATUS after a frame of no tiles");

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

  // Frames for the STATUS runs: an encoder and a decoder frame far longer than the run, so that
  // both stay open, and errors of each kind made at the ports on demand
  int status_image = 0;

  task automatic status_start(logic [31:0] enc_base, logic [31:0] dec_base);
    plan_frame(enc_base);
    plan_tile(0, 'hFF);
    source.tiles_released = 1;
    sink.tile_goal = 1;
    start_up(8'hFF, enc_base, dec_base, 2'b11, COUNT_MASK, DECODE_TILES_MAX);
    wait_encoder_done();
    wait_decoder_done();
  endtask

  // One error of each kind asked for: a tile that ends on its first beat, a write response to the
  // codes of a new tile, and a read beat of the next decoded tile
  task automatic make_errors(logic [2:0] kinds);
    int earlier [3];
    for (int n = 0; n < 3; n++)
      earlier[n] = error_count(n);
    if (kinds[0])
      plan_tile(0, 'hFF, FRAME_EARLY_LAST, 0);
    if (kinds[1]) begin
      writer.b_error_next = 1;
      status_image = (status_image + 1) % 12;
      plan_tile(status_image, 'hFF);
    end
    source.tiles_released = source.tile_count;
    if (kinds[2]) begin
      reader.r_error_next = 1;
      sink.tile_goal++;
    end
    for (int n = 0; n < 3; n++)
      while (kinds[n] && error_count(n) <= earlier[n])
        @(posedge clk);
  endtask

  // Core reset of the given clk cycles in mid-traffic, then an APB access and a pixel beat in
  // the first cycle after it. The source offers beat 0 of a new tile at once, which waits for the
  // start. Both frames are started again with the registers as they are.
  task automatic status_core_reset(int clk_cycles);
    logic [31:0] data;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (clk_cycles) @(negedge clk);
    clear_plans();
    plan_frame(enc_base_written);
    status_image = (status_image + 1) % 12;
    plan_tile(status_image, 'hFF);
    source.tiles_released = 1;
    sink.tile_goal = 0;
    @(negedge clk);
    rst_n = 1'b1;
    read_status(data);
    @(posedge clk);
    if (pix_valid !== 1'b1)
      fail("no pixel beat offered in the first cycle after the core reset");

    // No error since the reset, so the bits read 0 within 40 cycles of its end
    wait_pclk(SNAPSHOT_CYCLES + 2);
    read_status(data);
    if (data[2:0] !== 3'b000)
      fail($sformatf("STATUS read %h 40 pclk cycles after a core reset", data));
    if (source.beats_accepted != 0)
      fail("pixel beat taken after a core reset with no encoder frame started");
    start_frames(START_ENC | START_DEC);
  endtask

  // STATUS error bits cleared by writing 1: each bit alone, bits that a write leaves alone, reads
  // with no write, two clears before one copy, clears at every phase of the copy handshake, and a
  // new error after a clear
  task automatic test_status_clear();
    logic [31:0] data;
    logic [31:0] first;
    int          seen_edge;
    int          write_edge;

    watchdog_cycles = 60000;
    status_start(32'h5000_0000, 32'h5100_0000);

    // All three set, and reads change nothing
    make_errors(3'b111);
    wait_pclk(SNAPSHOT_CYCLES + 2);
    read_status(first);
    if (first !== 32'(STATUS_ERRORS | STATUS_ENC_OPEN | STATUS_DEC_OPEN))
      fail($sformatf("STATUS read %h with every error bit set and both frames open", first));
    for (int i = 0; i < 8; i++) begin
      read_status(data);
      if (data !== first)
        fail($sformatf("STATUS read %h after %h with no write", data, first));
    end

    // Bits 4:3, bits 31:5 and 0 bits clear nothing, and the frames stay open
    apb_write(REG_STATUS, 32'h0000_0018);
    apb_write(REG_STATUS, 32'hFFFF_FFF8);
    apb_write(REG_STATUS, 32'h0);
    wait_pclk(CLEAR_CYCLES + 1);
    read_status(data);
    if (data !== first)
      fail($sformatf("STATUS read %h after writes of 0 to bits 2:0, expected %h", data, first));

    // Each bit alone, the others untouched
    for (int n = 0; n < 3; n++) begin
      clear_and_poll(3'(1 << n), $sformatf("clear of bit %0d alone", n));
      wait_pclk(CLEAR_CYCLES + 1);
      read_status(data);
      if (data[4:0] !== ((STATUS_ERRORS << (n + 1)) & STATUS_ERRORS | STATUS_ENC_OPEN | STATUS_DEC_OPEN))
        fail($sformatf("STATUS read %h after the clear of bit %0d", data, n));
    end

    // A new error sets a cleared bit again, and it stays set
    make_errors(3'b111);
    for (int n = 0; n < 3; n++)
      poll_error_bit(n, 1'b1, error_edge(n), SNAPSHOT_CYCLES + 1, "error after a clear", seen_edge);
    for (int i = 0; i < 3; i++) begin
      wait_pclk(SNAPSHOT_CYCLES);
      read_status(data);
    end
    check_error_counters();

    // Two clears of one bit before a copy act once, so an error after them sets it
    apb_write(REG_STATUS, 32'h7);
    apb_write(REG_STATUS, 32'h7);
    write_edge = apb.snapshot_edge + 1;
    for (int n = 0; n < 3; n++)
      poll_error_bit(n, 1'b0, write_edge, CLEAR_CYCLES, "two clears", seen_edge);
    wait_pclk(CLEAR_CYCLES + 1);
    read_status(data);
    if (data[2:0] !== 3'b000)
      fail($sformatf("STATUS read %h 80 pclk cycles after two clears", data));
    make_errors(3'b111);
    for (int i = 0; i < 3; i++) begin
      wait_pclk(SNAPSHOT_CYCLES + 2);
      read_status(data);
      if (data[2:0] !== 3'b111)
        fail($sformatf("STATUS read %h after errors that followed two clears", data));
    end

    // Clears at every phase of the copy handshake: each follows the read that saw the error by 0 to
    // 15 pclk cycles, some right behind a CAND_EN write whose copy is on its way
    for (int d = 0; d < 16; d++) begin
      wait_pclk(WRITE_CYCLES + 2);
      make_errors(3'(1 << d % 3));
      poll_error_bit(d % 3, 1'b1, error_edge(d % 3), SNAPSHOT_CYCLES + 1, "error before a clear", seen_edge);
      wait_pclk(d);
      if (d % 4 == 3)
        apb_write(REG_CAND_EN, 32'hFF);
      clear_and_poll(3'(1 << d % 3), $sformatf("clear %0d pclk cycles after a read", d));
    end

    wait_encoder_done();
    wait_pclk(SNAPSHOT_CYCLES + 2);
    check_error_counters();
    read_status(data);
    $display("status clear: longest clear to a 0 read %0d pclk cycles, reads fixed by the rules %0d/%0d %0d/%0d %0d/%0d",
             clear_latency_longest, rule_reads[0][0], rule_reads[0][1], rule_reads[1][0], rule_reads[1][1],
             rule_reads[2][0], rule_reads[2][1]);
  endtask

  // Clears that race errors: errors in every cycle of the window in which the capture can fall, an
  // error taken between the write and the capture, and clears in mid-traffic
  task automatic test_status_race();
    logic [31:0] data;
    int          write_edge;
    int          from_cycle;
    int          to_cycle;
    int          missed;
    int          kind;
    int          count;

    watchdog_cycles = 60000;
    status_start(32'h5800_0000, 32'h5900_0000);

    // A run of 400 lasts is a framing error in each cycle. The core captures the clear within 40
    // pclk cycles of the write, in a cycle that the ports don't show, so the run covers the
    // write's end and the 42 cycles after it. In the capture cycle the set wins, so the bit never
    // reads 0.
    for (int trial = 0; trial < 3; trial++) begin
      wait_pclk(WRITE_CYCLES + 2);
      count = error_count(0);
      plan_tile(0, 'hFF, FRAME_LAST_RUN, 400);
      source.tiles_released = source.tile_count;
      while (error_count(0) < count + 20 + 8 * trial)
        @(posedge clk);
      read_status(data);
      apb_write(REG_STATUS, 32'h1);
      write_edge = apb.snapshot_edge + 1;
      while (source.tile < source.tile_count || apb.edges < error_edge(0) + SNAPSHOT_CYCLES + 2) begin
        read_status(data);
        if (data[0] !== 1'b1)
          fail($sformatf("FRAME_ERR read 0 with framing errors in every cycle, %0d pclk cycles after its clear",
                         apb.snapshot_edge - write_edge));
      end

      // Every cycle of the window carried an error
      from_cycle = edge_cycle[write_edge];
      to_cycle = edge_cycle[write_edge + WRITE_CYCLES + 2];
      missed = to_cycle - from_cycle + 1;
      foreach (error_log[i])
        if (error_log[i].kind == 0 && error_log[i].clk_cycle >= from_cycle && error_log[i].clk_cycle <= to_cycle)
          missed--;
      if (missed > 0)
        fail($sformatf("no framing error in %0d of the %0d cycles after a clear", missed, to_cycle - from_cycle + 1));
      check_error_counters();
      clear_and_poll(3'b001, "clear after a run of lasts");
    end

    // A write response or read beat with an error, taken in the first clk cycle after the write's
    // end. The copy that carries the clear is loaded at a later pclk edge, so the error reaches the
    // core before the capture: it is cleared, and counted.
    for (int trial = 0; trial < 4; trial++) begin
      kind = trial % 2 == 0 ? 1 : 2;
      wait_pclk(WRITE_CYCLES + 2);
      if (trial >= 2) begin
        make_errors(3'(1 << kind));
        wait_pclk(SNAPSHOT_CYCLES + 2);
      end
      count = error_count(kind);
      if (kind == 1) begin
        writer.b_hold = 1'b1;
        status_image = (status_image + 1) % 12;
        plan_tile(status_image, 'hFF);
        source.tiles_released = source.tile_count;
        while (!(writer.b_due.size() > 0 && writer.b_due[0] < int'(cycle)))
          @(posedge clk);
      end else begin
        reader.r_hold = 1'b1;
        sink.tile_goal++;
        while (!(reader.r_due.size() > 0 && reader.r_due[0] < int'(cycle)))
          @(posedge clk);
      end
      read_status(data);
      if (data[kind] !== (trial >= 2))
        fail($sformatf("STATUS read %h before a clear raced by an error", data));
      fork
        apb_write(REG_STATUS, 32'(1 << kind));
        begin
          @(posedge pclk iff (psel && penable && pwrite && paddr == REG_STATUS));
          if (kind == 1) begin
            writer.b_error_next = 1;
            writer.b_hold = 1'b0;
          end else begin
            reader.r_error_next = 1;
            reader.r_hold = 1'b0;
          end
        end
      join
      write_edge = apb.snapshot_edge + 1;
      while (error_count(kind) <= count)
        @(posedge clk);
      if (error_edge(kind, count) != write_edge)
        fail($sformatf("error taken %0d pclk edges after the write's end, expected in the same pclk cycle",
                       error_edge(kind, count) - write_edge));
      wait_pclk(CLEAR_CYCLES + 1);
      read_status(data);
      if (data[kind] !== 1'b0)
        fail($sformatf("STATUS bit %0d read 1 80 pclk cycles after a clear, with its error taken just after the write",
                       kind));
      check_error_counters();
    end

    // Clears in mid-traffic with errors of every kind arriving at random, every read held to the
    // rules. Each kind of error is on or off for a span, so that some reads find a bit surely set
    // and others surely cleared.
    source.idle_percent = 5;
    writer.awready_percent = 80;
    writer.wready_high = 3;
    writer.wready_of = 4;
    writer.b_latency_min = 1;
    writer.b_latency_max = 40;
    reader.arready_percent = 80;
    reader.r_latency_min = 1;
    reader.r_latency_max = 20;
    sink.ready_percent = 90;
    rule_reads = '{'{0, 0}, '{0, 0}, '{0, 0}};
    for (int span = 0; span < 12; span++) begin
      status_image = (status_image + 1) % 12;
      case (draw(test_random, 0, 3))
        0:       plan_tile(status_image, 'hFF, FRAME_EARLY_LAST, draw(test_random, 0, 254));
        1:       plan_tile(status_image, 'hFF, FRAME_MISSING_LAST, draw(test_random, 1, 20));
        default: ;
      endcase
      plan_tile(status_image, 'hFF);
      source.tiles_released = source.tile_count;
      sink.tile_goal++;
      writer.b_error_percent = chance(test_random, 50) ? 20 : 0;
      reader.r_error_percent = chance(test_random, 50) ? 3 : 0;
      apb_write(REG_STATUS, next_random(test_random) & 32'hFFFF_FFE7 | 32'h18);
      for (int i = 0; i < 8; i++) begin
        wait_pclk(draw(test_random, 0, 30));
        if (chance(test_random, 70))
          read_status(data);
        else
          read_error_counter(draw(test_random, 0, 2), data);
      end
    end
    wait_encoder_done();
    wait_decoder_done();
    writer.b_error_percent = 0;
    reader.r_error_percent = 0;

    // Each bit was fixed to 0 and to 1 by the rules in some read, or the traffic tested nothing
    $display("status race: %0d framing, %0d write response and %0d read errors in mid-traffic, reads fixed to 0/1 by the rules %0d/%0d %0d/%0d %0d/%0d",
             error_count(0), error_count(1), error_count(2), rule_reads[0][0], rule_reads[0][1], rule_reads[1][0],
             rule_reads[1][1], rule_reads[2][0], rule_reads[2][1]);
    for (int n = 0; n < 3; n++)
      if (rule_reads[n][0] == 0 || rule_reads[n][1] == 0)
        fail($sformatf("no read in mid-traffic in which the rules fixed STATUS bit %0d to %s", n,
                       rule_reads[n][0] == 0 ? "0" : "1"));
    wait_pclk(SNAPSHOT_CYCLES + 2);
    check_error_counters();
    apb_write(REG_STATUS, 32'h7);
    wait_pclk(CLEAR_CYCLES + 1);
    read_status(data);
    if (data[2:0] !== 3'b000)
      fail($sformatf("STATUS read %h 80 pclk cycles after the last clear", data));
  endtask

  // Snapshot registers, in the order of check_counters' arguments after STATUS
  localparam int PUSH_RESETS = 250;
  localparam logic [11:0] SNAPSHOT_REGISTERS [7] = '{REG_STATUS, REG_ENC_TILES, REG_ENC_CODES, REG_DEC_TILES,
                                                     REG_FRAME_ERRORS, REG_BRESP_ERRORS, REG_RRESP_ERRORS};
  int push_reads [2] = '{0, 0};

  // One core reset of 4 to 10 cycles, 0 to 63 cycles on, with STATUS and the counters read in turn
  // from before it to 40 pclk cycles after its end. A snapshot taken before rst_n rises holds the
  // values from before the reset, one taken from 40 cycles after the core's reset ended holds the
  // reset values, and one between holds either.
  task automatic push_reset_reads(logic [31:0] values_before [7]);
    int fall_edge;
    int rise_edge;
    int settled;
    int index;

    fall_edge = -1;
    rise_edge = -1;
    fork
      begin
        wait_clk(draw(test_random, 0, 63));
        @(negedge clk);
        #(period_ns * draw(test_random, 5, 45) / 100.0);
        rst_n = 1'b0;
        fall_edge = apb.edges;
        repeat (draw(test_random, 4, 10)) @(posedge clk);
        clear_plans();
        plan_frame(enc_base_written);
        sink.tile_goal = 0;
        #(period_ns * draw(test_random, 5, 95) / 100.0);
        rst_n = 1'b1;
        rise_edge = apb.edges;
      end
      begin
        logic [31:0] data;
        logic        error;
        int          s;
        settled = 0;
        index = 0;
        while (settled < 7) begin
          apb.transfer(1'b0, SNAPSHOT_REGISTERS[index], 32'h0, data, error);
          s = apb.snapshot_edge;
          if (error !== 1'b0)
            fail($sformatf("read at %03h ended with pslverr", SNAPSHOT_REGISTERS[index]));
          if (rise_edge < 0 || s < rise_edge) begin
            if (fall_edge >= 0 && s >= fall_edge)
              push_reads[0]++;
            if (data !== values_before[index])
              fail($sformatf("read at %03h gave %h before rst_n rose, expected %h from before the core reset",
                             SNAPSHOT_REGISTERS[index], data, values_before[index]));
          end else if (s < rise_edge + 2 + SNAPSHOT_CYCLES) begin
            push_reads[1]++;
            if (data !== values_before[index] && data !== 32'h0)
              fail($sformatf("read at %03h gave %h %0d pclk cycles after rst_n rose, expected %h or 0",
                             SNAPSHOT_REGISTERS[index], data, s - rise_edge, values_before[index]));
          end else begin
            settled++;
            if (data !== 32'h0)
              fail($sformatf("read at %03h gave %h %0d pclk cycles after rst_n rose, expected the reset value 0",
                             SNAPSHOT_REGISTERS[index], data, s - rise_edge));
          end
          index = (index + 1) % 7;
        end
      end
    join
  endtask

  // Each reset alone with a clear on its way: core resets in mid-traffic 0 to 5 pclk cycles after
  // the clear, a long core reset, and an APB reset. Then short core resets across the push of the
  // status and counters.
  task automatic test_status_reset();
    logic [31:0] data;
    logic [31:0] before_status;
    logic [31:0] before_counts [3];
    logic [31:0] first;
    logic [31:0] values_before [7];
    int          ready;
    int          write_edge;

    watchdog_cycles = 80000;
    status_start(32'h6000_0000, 32'h6100_0000);

    // Core reset with the clear pending or loaded. The reset clears the bits, and the clear is
    // lost or taken before any error can come, so the errors after the restart set the bits.
    for (int d = 0; d < 6; d++) begin
      make_errors(3'b111);
      wait_pclk(SNAPSHOT_CYCLES + 2);
      read_status(data);
      status_image = (status_image + 1) % 12;
      plan_tile(status_image, 'hFF);
      source.tiles_released = source.tile_count;
      sink.tile_goal++;
      while (source.beat < 60 + 20 * d)
        @(posedge clk);
      apb_write(REG_STATUS, 32'h7);
      wait_pclk(d);
      $display("core reset %0d pclk cycles after a clear: code %0d, pixel tile %0d beat %0d, sampler beat %0d", d,
               writer.w_count, source.tile, source.beat, sink.beat);
      status_core_reset(2 + d % 3);
      wait_encoder_done();
      make_errors(3'b111);
      for (int i = 0; i < 2; i++) begin
        wait_pclk(SNAPSHOT_CYCLES + 2);
        read_status(data);
        if (data[2:0] !== 3'b111)
          fail($sformatf("STATUS read %h after errors that followed a core reset with a clear on its way", data));
      end
      check_error_counters();
    end

    // A long core reset: the snapshot keeps the values from before it, also after a clear written
    // in it, and the reset values are read within 40 cycles of its end. The bound of a cleared bit
    // counts from the end of the reset.
    wait_pclk(SNAPSHOT_CYCLES + 2);
    read_status(before_status);
    for (int n = 0; n < 3; n++)
      read_error_counter(n, before_counts[n]);
    @(negedge clk);
    rst_n = 1'b0;
    wait_pclk(4);
    for (int i = 0; i < 30; i++) begin
      if (i == 10)
        apb_write(REG_STATUS, 32'h7);
      wait_pclk(draw(test_random, 0, 6));
      read_status(data);
      if (data !== before_status)
        fail($sformatf("STATUS read %h during a core reset, expected %h from before it", data, before_status));
      read_error_counter(i % 3, data);
      if (data !== before_counts[i % 3])
        fail($sformatf("error counter %0d read %0d during a core reset, expected %0d from before it", i % 3, data,
                       before_counts[i % 3]));
    end
    clear_plans();
    plan_frame(enc_base_written);
    status_image = (status_image + 1) % 12;
    plan_tile(status_image, 'hFF);
    source.tiles_released = 1;
    sink.tile_goal = 0;
    @(negedge clk);
    rst_n = 1'b1;
    ready = apb.edges + 2;
    forever begin
      read_status(data);
      if (apb.snapshot_edge < ready + SNAPSHOT_CYCLES) begin
        if ((data & ~before_status) !== 32'h0)
          fail($sformatf("STATUS read %h %0d pclk cycles after a long core reset", data, apb.snapshot_edge - ready));
      end else begin
        if (data !== 32'h0)
          fail($sformatf("STATUS read %h %0d pclk cycles after a long core reset", data, apb.snapshot_edge - ready));
        break;
      end
    end
    check_error_counters();
    if (pix_valid !== 1'b1 || source.beats_accepted != 0)
      fail("pixel beat not waiting for the start after a long core reset");
    start_frames(START_ENC | START_DEC);
    wait_encoder_done();
    make_errors(3'b111);
    wait_pclk(SNAPSHOT_CYCLES + 2);
    read_status(data);
    if (data[2:0] !== 3'b111)
      fail($sformatf("STATUS read %h after errors that followed a long core reset", data));

    // APB reset in mid-traffic 1 pclk cycle after a clear, which it may or may not drop. The first
    // access is in the first cycle after it, and a pixel beat is waiting then.
    status_image = (status_image + 1) % 12;
    plan_tile(status_image, 'hFF);
    source.tiles_released = source.tile_count;
    sink.tile_goal++;
    while (source.beat < 100)
      @(posedge clk);
    apb_write(REG_STATUS, 32'h7);
    write_edge = apb.snapshot_edge + 1;
    wait_pclk(1);
    #0.37;
    presetn = 1'b0;
    $display("APB reset after a clear: code %0d, pixel tile %0d beat %0d, sampler beat %0d", writer.w_count,
             source.tile, source.beat, sink.beat);
    wait_pclk(8);
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    if (pix_valid !== 1'b1)
      fail("no pixel beat offered in the first cycle after the APB reset");
    read_status(data);
    apb_write(REG_ENC_BASE, 32'h6200_0000);
    apb_write(REG_DEC_BASE, 32'h6300_0000);
    apb_write(REG_CTRL, 32'h3);
    while (apb.edges < write_edge + CLEAR_CYCLES + 1 || apb.edges < apb_ready_edge + SNAPSHOT_CYCLES + 1)
      @(posedge pclk);
    read_status(first);
    wait_pclk(SNAPSHOT_CYCLES + 2);
    read_status(data);
    if (data !== first)
      fail($sformatf("STATUS read %h and then %h after an APB reset, with no error or clear between", first, data));
    apb_write(REG_STATUS, 32'h7);
    wait_pclk(CLEAR_CYCLES + 1);
    read_status(data);
    if (data[2:0] !== 3'b000)
      fail($sformatf("STATUS read %h 80 pclk cycles after a clear that followed an APB reset", data));
    wait_encoder_done();
    make_errors(3'b111);
    wait_pclk(SNAPSHOT_CYCLES + 2);
    read_status(data);
    if (data[2:0] !== 3'b111)
      fail($sformatf("STATUS read %h after errors that followed an APB reset", data));
    check_error_counters();

    // Core resets of 4 to 10 cycles at random clk offsets and pclk phases, while STATUS and the
    // counters hold known values: a framing error and a read error with its decoded tile, and every
    // fourth time a stored tile whose first burst gets an error response. The core's loads of its
    // held copy don't show at the ports, but they repeat about every 32 clk cycles, so over the run
    // the resets start at every cycle after a load, several times each. Reads go on back to back
    // across each reset.
    apb_write(REG_ENC_COUNT, COUNT_MASK);
    apb_write(REG_DEC_COUNT, DECODE_TILES_MAX);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(8);
    clear_plans();
    plan_frame(enc_base_written);
    sink.tile_goal = 0;
    @(negedge clk);
    rst_n = 1'b1;
    watchdog_cycles = int'(cycle) + 4000 * PUSH_RESETS;
    for (int i = 0; i < PUSH_RESETS; i++) begin
      if (i % 4 == 0)
        values_before = '{32'h1F, 32'd1, 32'd64, 32'd1, 32'd1, 32'd1, 32'd1};
      else
        values_before = '{32'h1D, 32'd0, 32'd0, 32'd1, 32'd1, 32'd0, 32'd1};
      start_frames(START_ENC | START_DEC);
      make_errors(i % 4 == 0 ? 3'b111 : 3'b101);
      wait_encoder_done();
      wait_decoder_done();
      check_counters(values_before[1], values_before[2], values_before[3], values_before[4], values_before[5],
                     values_before[6], values_before[0][4:0]);
      push_reset_reads(values_before);
    end
    $display("status push: %0d core resets, %0d reads during them, %0d reads between their end and the bound",
             PUSH_RESETS, push_reads[0], push_reads[1]);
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

    // A start reaches the core within 40 pclk cycles, counted here in clk cycles with a few for the
    // read request
    start_settle = int'($ceil(40 * 5.0 / period_ns)) + 4;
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
      "status_clear": test_status_clear();
      "status_race":  test_status_race();
      "status_reset": test_status_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s ended at cycle %0d", test_name, cycle);
    finish_run();
  end

endmodule
