// AXI4 write slave that checks every code against the model
`timescale 1ns / 1ps

module fbc_axi_write_slave
  import fbc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,

  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,

  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int CODES_MAX = PLAN_MAX * 64;
  localparam int OUTSTANDING_MAX = 8;

  // Expected codes
  logic [15:0]  records [RECORDS_MAX];
  logic [127:0] record_codes [RECORDS_MAX * 64];
  logic [7:0]   sizes [3];

  initial begin
    $readmemh(RECORD_FILE, records);
    $readmemh(CODE_FILE, record_codes);
    $readmemh(SIZES_FILE, sizes);
  end

  // Plan, set by the test: the tiles stored since the core reset and where they go
  int          tile_count = 0;
  int          tile_record [PLAN_MAX];
  logic [31:0] tile_address [PLAN_MAX];
  int          awready_percent = 100;
  int          wready_high = 1;
  int          wready_of = 1;
  logic        wready_paced = 1'b0;
  int          wready_period = 1;
  int          paced_from = 0;
  logic        wready_spans = 1'b0;
  int          low_span_min = 0;
  int          low_span_max = 0;
  int          high_span_min = 0;
  int          high_span_max = 0;
  logic        wready_window = 1'b0;
  int          window_from = 0;
  int          window_to = 0;
  int          b_latency_min = 1;
  int          b_latency_max = 1;
  int          b_hold_percent = 0;
  int          b_hold_min = 0;
  int          b_hold_max = 0;
  int          b_error_burst [4] = '{-1, -1, -1, -1};
  logic [1:0]  b_error_resp [4] = '{2'b10, 2'b10, 2'b10, 2'b10};
  int          b_error_percent = 0;
  int          b_error_next = 0;
  logic        b_hold = 1'b0;
  logic [31:0] random_state = 32'h1;

  // Progress
  int   aw_count = 0;
  int   w_count = 0;
  int   b_count = 0;
  int   b_errors_sent = 0;
  int   outstanding_peak = 0;
  int   code_cycle [CODES_MAX];
  int   ready_cycles = 0;
  int   b_due [$];
  logic aw_held = 1'b0;
  logic [31:0] aw_held_addr = '0;
  logic w_held = 1'b0;
  logic [127:0] w_held_data = '0;
  logic w_held_last = 1'b0;
  int   span_left = 0;
  int   low_spans = 0;
  int   errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("fail: code writes, cycle %0d: %s", cycle, message);
  endfunction

  // Record lookup by image and enable mask
  function automatic int find_record(int image, int mask);
    for (int r = 0; r < int'(sizes[1]); r++)
      if (records[r] == 16'(image << 8 | mask))
        return r;
    $display("fail: no vectors for image %0d with mask %02h", image, mask);
    errors++;
    return 0;
  endfunction

  function automatic int codes_expected();
    return tile_count * 64;
  endfunction

  function automatic logic [31:0] code_address(int index);
    return tile_address[index / 64] + 32'(16 * (index % 64));
  endfunction

  function automatic logic [127:0] code_value(int index);
    return record_codes[tile_record[index / 64] * 64 + index % 64];
  endfunction

  function automatic logic done();
    return w_count == codes_expected() && aw_count * 4 == w_count && b_count == aw_count && !bvalid;
  endfunction

  always_ff @(posedge clk) begin
    int next_aw;
    int next_w;
    int next_b;
    int latency;

    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
      aw_count <= 0;
      w_count <= 0;
      b_count <= 0;
      b_errors_sent <= 0;
      outstanding_peak <= 0;
      ready_cycles <= 0;
      b_due.delete();
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      next_aw = aw_count;
      next_w = w_count;
      next_b = b_count;

      // Address channel
      if (aw_held && (!awvalid || awaddr !== aw_held_addr))
        fail($sformatf("AW of burst %0d withdrawn or changed before awready", aw_count));
      if (awvalid) begin
        if (aw_count * 4 >= codes_expected())
          fail($sformatf("AW of burst %0d beyond the %0d expected codes", aw_count, codes_expected()));
        else if (awaddr !== code_address(aw_count * 4))
          fail($sformatf("AW of burst %0d: expected address %h, seen %h", aw_count, code_address(aw_count * 4),
                         awaddr));
      end
      if (awvalid && awready)
        next_aw = aw_count + 1;
      aw_held <= awvalid && !awready;
      aw_held_addr <= awaddr;

      // Data channel
      if (w_held && (!wvalid || wdata !== w_held_data || wlast !== w_held_last))
        fail($sformatf("W beat %0d withdrawn or changed before wready", w_count));
      if (wvalid) begin
        if (aw_count <= w_count / 4)
          fail($sformatf("W beat %0d presented before the AW of its burst", w_count));
        if (wstrb !== 16'hFFFF)
          fail($sformatf("W beat %0d: wstrb %h", w_count, wstrb));
        if (wlast !== (w_count % 4 == 3))
          fail($sformatf("W beat %0d: wlast %b", w_count, wlast));
      end
      if (wvalid && wready) begin
        if (w_count >= codes_expected())
          fail($sformatf("W beat %0d beyond the %0d expected codes", w_count, codes_expected()));
        else if (wdata !== code_value(w_count))
          fail($sformatf("code %0d (tile %0d block %0d): expected %h, seen %h", w_count, w_count / 64,
                         w_count % 64, code_value(w_count), wdata));
        if (w_count < CODES_MAX)
          code_cycle[w_count] <= cycle;
        next_w = w_count + 1;
        if (w_count % 4 == 3) begin
          latency = draw(random_state, b_latency_min, b_latency_max);
          if (chance(random_state, b_hold_percent))
            latency = draw(random_state, b_hold_min, b_hold_max);
          b_due.push_back(cycle + latency - 1);
        end
      end
      w_held <= wvalid && !wready;
      w_held_data <= wdata;
      w_held_last <= wlast;

      // W-ready cycles between the first and the last code
      if (wready && w_count >= 1 && w_count < codes_expected())
        ready_cycles <= ready_cycles + 1;

      // Response channel, in burst order
      if (bvalid && bready)
        next_b = b_count + 1;
      if (!bvalid || bready) begin
        if (b_due.size() > 0 && b_due[0] <= int'(cycle) && !b_hold) begin
          void'(b_due.pop_front());
          bvalid <= 1'b1;
          bresp <= 2'b00;
          for (int e = 0; e < 4; e++)
            if (b_error_burst[e] == next_b) begin
              bresp <= b_error_resp[e];
              b_errors_sent <= b_errors_sent + 1;
            end

          // Errors asked for by the test, the next ones or a share of all
          if (b_error_next > 0 || (b_error_percent > 0 && chance(random_state, b_error_percent))) begin
            bresp <= 2'b10;
            b_errors_sent <= b_errors_sent + 1;
            if (b_error_next > 0)
              b_error_next <= b_error_next - 1;
          end
        end else begin
          bvalid <= 1'b0;
        end
      end

      // Outstanding bursts
      if (next_aw - next_b > OUTSTANDING_MAX)
        fail($sformatf("%0d write bursts outstanding", next_aw - next_b));
      if (next_aw - next_b > outstanding_peak)
        outstanding_peak <= next_aw - next_b;

      // Readies for the next cycle
      awready <= chance(random_state, awready_percent);
      if (wready_paced) begin
        wready <= int'(cycle) >= paced_from && (int'(cycle) - paced_from) % wready_period == 0;
      end else if (wready_spans) begin
        if (span_left > 1) begin
          span_left <= span_left - 1;
        end else if (wready) begin
          wready <= 1'b0;
          span_left <= draw(random_state, low_span_min, low_span_max);
          low_spans <= low_spans + 1;
        end else begin
          wready <= 1'b1;
          span_left <= draw(random_state, high_span_min, high_span_max);
        end
      end else if (wready_window) begin
        wready <= !(int'(cycle) + 1 >= window_from && int'(cycle) + 1 < window_to);
      end else begin
        wready <= int'(next_random(random_state) % wready_of) < wready_high;
      end

      aw_count <= next_aw;
      w_count <= next_w;
      b_count <= next_b;
    end
  end

endmodule
