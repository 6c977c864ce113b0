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

  // Code memory: the codes at an address come from decoder set (address / 1024) modulo the number
  // of sets, so a tile read from the wrong place decodes to the wrong pixels
  logic [127:0] decode_codes [DECODE_SETS_MAX * 64];
  logic [7:0]   sizes [3];

  initial begin
    $readmemh(DECODE_CODE_FILE, decode_codes);
    $readmemh(SIZES_FILE, sizes);
  end

  // Plan, set by the test
  int          arready_percent = 100;
  int          r_latency_min = 1;
  int          r_latency_max = 1;
  int          r_gap_percent = 0;
  int          r_error_beat [4] = '{-1, -1, -1, -1};
  logic [1:0]  r_error_resp [4] = '{2'b10, 2'b10, 2'b10, 2'b10};
  int          r_error_percent = 0;
  int          r_error_next = 0;
  logic        r_hold = 1'b0;
  logic [31:0] random_state = 32'h1;

  // Starts written by the test. Until start_deadline, tiles of the old frame may still begin.
  int          starts_written = 0;
  logic [31:0] start_base = '0;
  int          start_count = 0;
  int          start_deadline = 0;

  // Frame as the decoder must follow it
  int          starts_applied = 0;
  logic [31:0] frame_base = '0;
  int          frame_count = 0;
  int          frame_tile = 0;

  // Progress
  int          ar_count = 0;
  int          r_count = 0;
  int          r_errors_sent = 0;
  int          tiles_requested = 0;
  int          tile_set [DECODE_TILES_MAX];
  int          late_old_tiles = 0;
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

  function automatic void start_frame(logic [31:0] base, int count, int deadline);
    start_base = base & 32'hFFFF_FC00;
    start_count = count;
    start_deadline = deadline;
    starts_written++;
  endfunction

  function automatic int address_set(logic [31:0] address);
    return int'((address >> 10) % 32'(sizes[2]));
  endfunction

  function automatic logic frame_closed();
    return starts_applied == starts_written && frame_tile >= frame_count;
  endfunction

  function automatic logic [127:0] beat_code(int beat_index);
    return decode_codes[tile_set[(beat_index / 64) % DECODE_TILES_MAX] * 64 + beat_index % 64];
  endfunction

  always_ff @(posedge clk) begin
    logic [31:0] base;
    logic [31:0] old_address;
    logic        pending;
    logic        old_allowed;
    logic        opens;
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
      tiles_requested <= 0;
      late_old_tiles <= 0;
      starts_applied <= starts_written;
      frame_count <= 0;
      frame_tile <= 0;
      ar_held <= 1'b0;
      r_due.delete();
    end else begin
      next_r = r_count;

      // Address channel
      presented_since = ar_held ? ar_first_cycle : int'(cycle);
      if (ar_held && (!arvalid || araddr !== ar_held_addr))
        fail($sformatf("AR of burst %0d withdrawn or changed before arready", ar_count));
      opens = 1'b0;
      base = araddr;
      if (arvalid) begin
        if (ar_count % 16 == 0) begin
          // First burst of a tile: the next tile of the frame, or tile 0 of a new start
          pending = starts_applied != starts_written;
          old_allowed = frame_tile < frame_count && (!pending || presented_since < start_deadline);
          old_address = frame_base + 32'(1024 * frame_tile);
          if (pending && start_count > 0 && araddr === start_base) begin
            opens = 1'b1;
          end else if (old_allowed && araddr === old_address) begin
            base = old_address;
          end else if (pending && start_count > 0 && old_allowed) begin
            fail($sformatf("AR of tile %0d: expected %h (tile %0d of the frame) or %h (tile 0 after the start), seen %h",
                           tiles_requested, old_address, frame_tile, start_base, araddr));
          end else if (pending && start_count > 0) begin
            fail($sformatf("AR of tile %0d: expected %h (tile 0 after the start), seen %h", tiles_requested,
                           start_base, araddr));
          end else if (old_allowed) begin
            fail($sformatf("AR of tile %0d: expected %h (tile %0d of the frame), seen %h", tiles_requested,
                           old_address, frame_tile, araddr));
          end else begin
            fail($sformatf("AR of tile %0d at %h with no decoder frame open (%0d of %0d tiles requested)",
                           tiles_requested, araddr, frame_tile, frame_count));
          end
        end else begin
          base = tile_base;
          if (araddr !== tile_base + 32'(64 * (ar_count % 16)))
            fail($sformatf("AR of burst %0d (tile %0d): expected address %h, seen %h", ar_count, ar_count / 16,
                           tile_base + 32'(64 * (ar_count % 16)), araddr));
        end
        if (arready) begin
          if (ar_count % 16 == 0) begin
            if (opens) begin
              starts_applied <= starts_written;
              frame_base <= start_base;
              frame_count <= start_count;
              frame_tile <= 1;
              base = start_base;
            end else begin
              frame_tile <= frame_tile + 1;
              if (pending)
                late_old_tiles <= late_old_tiles + 1;
            end
            // Set at once, because with a latency of one the first R beat goes out at this edge
            tile_set[tiles_requested % DECODE_TILES_MAX] = address_set(araddr);
            tiles_requested <= tiles_requested + 1;
          end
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
        if (r_due.size() > 0 && r_due[0] <= int'(cycle) && !r_hold && !chance(random_state, r_gap_percent)) begin
          rvalid <= 1'b1;
          rdata <= beat_code(next_r);
          rlast <= next_r % 4 == 3;
          rresp <= 2'b00;
          for (int e = 0; e < 4; e++)
            if (r_error_beat[e] == next_r) begin
              rresp <= r_error_resp[e];
              r_errors_sent <= r_errors_sent + 1;
            end

          // Errors asked for by the test, the next ones or a share of all
          if (r_error_next > 0 || (r_error_percent > 0 && chance(random_state, r_error_percent))) begin
            rresp <= 2'b10;
            r_errors_sent <= r_errors_sent + 1;
            if (r_error_next > 0)
              r_error_next <= r_error_next - 1;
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
