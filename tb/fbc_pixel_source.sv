// Pixel tile source for the pix_ port
`timescale 1ns / 1ps

module fbc_pixel_source
  import fbc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic         pix_last
);

  // Images
  logic [127:0] image_beats [IMAGES_MAX * 256];

  initial
    $readmemh(PIXEL_FILE, image_beats);

  // Plan, set by the test
  int       tile_count = 0;
  int       tile_image [PLAN_MAX];
  framing_t tile_framing [PLAN_MAX];
  int       tile_cut [PLAN_MAX];
  int       tiles_released = 0;
  int       last_beats_released = PLAN_MAX;
  int       idle_percent = 0;
  int       pause_percent = 0;
  int       pause_max = 0;
  logic     check_ready = 1'b0;
  int       check_from_tile = 0;
  logic [31:0] random_state = 32'h1;

  // Progress
  int tile = 0;
  int beat = 0;
  int tiles_started = 0;
  int beats_accepted = 0;
  int tile_end_cycle [PLAN_MAX];
  int pause_left = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("fail: pixel source, cycle %0d: %s", cycle, message);
  endfunction

  // A good tile is 256 beats. An early last ends the tile on beat tile_cut, and a missing last
  // is followed by tile_cut filler beats, the last of which carries pix_last. An abandoned tile
  // is tile_cut beats without pix_last.
  function automatic int tile_length(int index);
    case (tile_framing[index])
      FRAME_EARLY_LAST:   return tile_cut[index] + 1;
      FRAME_MISSING_LAST: return 256 + tile_cut[index];
      FRAME_ABANDONED:    return tile_cut[index];
      FRAME_LAST_RUN:     return tile_cut[index];
      default:            return 256;
    endcase
  endfunction

  // Beats that the port must count as framing errors
  function automatic logic framing_error(int index, int position);
    case (tile_framing[index])
      FRAME_EARLY_LAST:   return position == tile_cut[index];
      FRAME_MISSING_LAST: return position == 255;
      FRAME_LAST_RUN:     return 1'b1;
      default:            return 1'b0;
    endcase
  endfunction

  function automatic logic [127:0] random_beat();
    return {next_random(random_state), next_random(random_state), next_random(random_state),
            next_random(random_state)};
  endfunction

  function automatic logic [127:0] beat_data(int index, int position);
    if (position < 256)
      return image_beats[tile_image[index] * 256 + position];
    return random_beat();
  endfunction

  function automatic logic beat_last(int index, int position);
    if (tile_framing[index] == FRAME_LAST_RUN)
      return 1'b1;
    return tile_framing[index] != FRAME_ABANDONED && position == tile_length(index) - 1;
  endfunction

  always_ff @(posedge clk) begin
    int next_tile;
    int next_beat;
    int next_pause;
    logic offer;

    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_data <= '0;
      pix_last <= 1'b0;
      tile <= 0;
      beat <= 0;
      tiles_started <= 0;
      beats_accepted <= 0;
      pause_left <= 0;
    end else begin
      next_tile = tile;
      next_beat = beat;
      next_pause = pause_left > 0 ? pause_left - 1 : 0;

      // Full-rate check
      if (check_ready && pix_valid && !pix_ready && tile >= check_from_tile)
        fail($sformatf("pix_ready low in steady state, tile %0d beat %0d", tile, beat));

      // Accepted beat
      if (pix_valid && pix_ready) begin
        beats_accepted <= beats_accepted + 1;
        if (beat == 0)
          tiles_started <= tiles_started + 1;
        next_beat = beat + 1;
        if (next_beat == tile_length(tile)) begin
          tile_end_cycle[tile] <= cycle;
          next_tile = tile + 1;
          next_beat = 0;
        end
        if (chance(random_state, pause_percent))
          next_pause = draw(random_state, 1, pause_max);
      end

      // Next offer, holding an offered beat until it is taken
      if (!(pix_valid && !pix_ready)) begin
        offer = next_tile < tile_count && next_tile < tiles_released && next_pause == 0
                && !(next_tile >= last_beats_released && beat_last(next_tile, next_beat))
                && !chance(random_state, idle_percent);
        pix_valid <= offer;
        if (offer) begin
          pix_data <= beat_data(next_tile, next_beat);
          pix_last <= beat_last(next_tile, next_beat);
        end else begin
          pix_data <= random_beat();
          pix_last <= random_state[0];
        end
      end

      tile <= next_tile;
      beat <= next_beat;
      pause_left <= next_pause;
    end
  end

endmodule
