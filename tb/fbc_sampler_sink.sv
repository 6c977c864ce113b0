// Texture sampler model for the smp_ port
`timescale 1ns / 1ps

module fbc_sampler_sink
  import fbc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [127:0] smp_data,
  input  logic         smp_last,
  input  int           tiles_requested,
  input  int           tile_set
);

  // Expected decoded tiles, tile_set giving the set of the tile in progress
  logic [127:0] decode_beats [DECODE_SETS_MAX * 256];
  logic [7:0]   sizes [3];

  initial begin
    $readmemh(DECODE_BEAT_FILE, decode_beats);
    $readmemh(SIZES_FILE, sizes);
  end

  // Plan, set by the test
  int   tile_goal = 0;
  int   ready_percent = 100;
  int   stall_percent = 0;
  int   stall_max = 0;
  logic check_stream = 1'b0;
  logic [31:0] random_state = 32'h1;

  // Progress
  int   tiles_done = 0;
  int   beat = 0;
  int   last_accept_cycle = 0;
  int   stall_left = 0;
  logic held = 1'b0;
  logic [127:0] held_data = '0;
  logic held_last = 1'b0;
  int   errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("fail: sampler, cycle %0d: %s", cycle, message);
  endfunction

  always_ff @(posedge clk) begin
    logic [127:0] expected;
    int next_tiles;
    int next_stall;

    if (!rst_n) begin
      smp_ready <= 1'b0;
      tiles_done <= 0;
      beat <= 0;
      stall_left <= 0;
      held <= 1'b0;
    end else begin
      next_tiles = tiles_done;
      next_stall = stall_left > 0 ? stall_left - 1 : 0;

      // An offered beat stays until taken
      if (held && !smp_valid)
        fail($sformatf("smp_valid fell before smp_ready, tile %0d beat %0d", tiles_done, beat));
      else if (held && (smp_data !== held_data || smp_last !== held_last))
        fail($sformatf("smp_data or smp_last changed while waiting, tile %0d beat %0d", tiles_done, beat));
      held <= smp_valid && !smp_ready;
      held_data <= smp_data;
      held_last <= smp_last;

      // Nothing is streamed beyond the tiles read
      if (smp_valid && tiles_done >= tiles_requested)
        fail($sformatf("smp_valid for tile %0d beat %0d, but only %0d tiles were read", tiles_done, beat,
                       tiles_requested));

      // Accepted beat
      if (smp_valid && smp_ready) begin
        expected = decode_beats[tile_set * 256 + beat];
        if (smp_data !== expected)
          fail($sformatf("tile %0d beat %0d: expected %h, seen %h", tiles_done, beat, expected, smp_data));
        if (smp_last !== (beat == 255))
          fail($sformatf("tile %0d beat %0d: smp_last %b", tiles_done, beat, smp_last));
        if (check_stream && beat > 0 && cycle != last_accept_cycle + 1)
          fail($sformatf("tile %0d beat %0d came %0d cycles after the previous beat", tiles_done, beat,
                         cycle - last_accept_cycle));
        last_accept_cycle <= cycle;
        if (beat == 255) begin
          next_tiles = tiles_done + 1;
          beat <= 0;
        end else begin
          beat <= beat + 1;
        end
      end

      // Ready for the next cycle, with long stretches of not ready
      if (next_stall == 0 && chance(random_state, stall_percent))
        next_stall = draw(random_state, 1, stall_max);
      smp_ready <= next_tiles < tile_goal && next_stall == 0 && chance(random_state, ready_percent);

      tiles_done <= next_tiles;
      stall_left <= next_stall;
    end
  end

endmodule
