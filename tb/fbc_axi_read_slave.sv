// AXI4 read slave holding the codes for the decoder
`timescale 1ns / 1ps

module fbc_axi_read_slave
  import fbc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,

  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam int QUEUE_MAX = 16;

  // Code memory, tile m holds decoder set m modulo the number of sets
  logic [127:0] decode_codes [DECODE_SETS_MAX * 64];
  logic [7:0]   sizes [3];

  initial begin
    $readmemh(DECODE_CODE_FILE, decode_codes);
    $readmemh(SIZES_FILE, sizes);
  end

  // Plan, set by the test. A tile that starts within settle_cycles of a DEC_BASE change may use
  // either base, and every burst of a tile must use the base of its first.
  logic [31:0] base_current = '0;
  logic [31:0] base_previous = '0;
  int          base_change_cycle = 0;
  int          settle_cycles = 0;
  int          arready_percent = 100;
  int          r_latency_min = 1;
  int          r_latency_max = 1;
  int          r_gap_percent = 0;
  int          r_error_beat [4] = '{-1, -1, -1, -1};
  logic [1:0]  r_error_resp [4] = '{2'b10, 2'b10, 2'b10, 2'b10};
  logic [31:0] random_state = 32'h1;

  // Progress
  int          ar_count = 0;
  int          r_count = 0;
  int          r_errors_sent = 0;
  int          previous_base_tiles = 0;
  logic [31:0] tile_base = '0;
  int          ar_first_cycle = 0;
  logic        ar_held = 1'b0;
  logic [31:0] ar_held_addr = '0;
  int          r_due [$];
  int          errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("fail: code reads, cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] burst_address(logic [31:0] base, int burst);
    return base + 32'(1024 * (burst / 16)) + 32'(64 * (burst % 16));
  endfunction

  function automatic logic [127:0] beat_code(int beat_index);
    int tile;
    tile = beat_index / 64;
    return decode_codes[(tile % int'(sizes[2])) * 64 + beat_index % 64];
  endfunction

  always_ff @(posedge clk) begin
    logic [31:0] base;
    logic        old_allowed;
    int          next_r;
    int          presented_since;

    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
      ar_count <= 0;
      r_count <= 0;
      r_errors_sent <= 0;
      previous_base_tiles <= 0;
      ar_held <= 1'b0;
      r_due.delete();
    end else begin
      next_r = r_count;

      // Address channel
      presented_since = ar_held ? ar_first_cycle : int'(cycle);
      if (ar_held && (!arvalid || araddr !== ar_held_addr))
        fail($sformatf("AR of burst %0d withdrawn or changed before arready", ar_count));
      if (arvalid) begin
        if (ar_count % 16 == 0) begin
          old_allowed = presented_since < base_change_cycle + settle_cycles;
          if (araddr === burst_address(base_current, ar_count))
            base = base_current;
          else if (old_allowed && araddr === burst_address(base_previous, ar_count))
            base = base_previous;
          else begin
            base = base_current;
            fail($sformatf("AR of burst %0d (tile %0d): expected address %h, seen %h", ar_count, ar_count / 16,
                           burst_address(base_current, ar_count), araddr));
          end
        end else begin
          base = tile_base;
          if (araddr !== burst_address(tile_base, ar_count))
            fail($sformatf("AR of burst %0d (tile %0d): expected address %h, seen %h", ar_count, ar_count / 16,
                           burst_address(tile_base, ar_count), araddr));
        end
        if (arready) begin
          if (ar_count % 16 == 0 && base != base_current)
            previous_base_tiles <= previous_base_tiles + 1;
          tile_base <= base;
          ar_count <= ar_count + 1;
          r_due.push_back(int'(cycle) + draw(random_state, r_latency_min, r_latency_max) - 1);
        end
      end
      ar_first_cycle <= presented_since;
      ar_held <= arvalid && !arready;
      ar_held_addr <= araddr;

      // Data channel, bursts in order, with gaps between beats
      if (rvalid && rready)
        next_r = r_count + 1;
      if (!rvalid || rready) begin
        if (r_due.size() > 0 && r_due[0] <= int'(cycle) && !chance(random_state, r_gap_percent)) begin
          rvalid <= 1'b1;
          rdata <= beat_code(next_r);
          rlast <= next_r % 4 == 3;
          rresp <= 2'b00;
          for (int e = 0; e < 4; e++)
            if (r_error_beat[e] == next_r) begin
              rresp <= r_error_resp[e];
              r_errors_sent <= r_errors_sent + 1;
            end
          if (next_r % 4 == 3)
            void'(r_due.pop_front());
        end else begin
          rvalid <= 1'b0;
          rdata <= '0;
        end
      end
      r_count <= next_r;

      arready <= r_due.size() < QUEUE_MAX && chance(random_state, arready_percent);
    end
  end

endmodule
