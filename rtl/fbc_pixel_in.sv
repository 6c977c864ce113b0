// Pixel port with its two-entry pin register, tile framing and tile index.
// The entries load straight from the pins, so pix_ready can come from a flop
// and still stay high while the head beat is written on every cycle. The head
// beat is checked against the beat count and written to the input buffer at
// its beat index. A beat that breaks the framing is dropped, and after a
// missing pix_last so is every beat up to and including the next pix_last.
// Each entry also keeps the candidate enables and base in effect when it was
// accepted, since a tile takes its configuration at its first accepted beat.
module fbc_pixel_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enc_enable,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic         pix_last,
  input  logic [7:0]   cfg_cand_en,
  input  logic [21:0]  cfg_enc_base,

  output logic         write_valid,
  input  logic         write_ready,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic [7:0]   write_cand_en,
  output logic [21:0]  write_enc_base,
  output logic [21:0]  tile_index,

  output logic         ev_enc_tile,
  output logic         ev_frame_error
);

  wire  [1:0][127:0] entry_data;
  wire  [1:0]   entry_last;
  wire  [1:0][7:0] entry_cand_en;
  wire  [1:0][21:0] entry_enc_base;
  logic [1:0]   entry_full;
  logic         push_pointer;
  logic         pop_pointer;

  logic         push;
  logic         pop;
  logic         head_full;
  logic         head_last;
  logic         final_beat;
  logic         mismatch;
  logic         drop;
  logic         store;
  logic [1:0]   count;
  logic [1:0]   count_next;

  logic [7:0]   beat_count;
  logic         discard;
  logic [21:0]  next_tile_index;

  // Pin entries
  // A free entry under the push pointer loads the pins on every cycle, so the
  // data pins see no logic before their flops.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_load;
    logic         entry_clock;
    logic [127:0] stored_data;
    logic         stored_last;
    logic [7:0]   stored_cand_en;
    logic [21:0]  stored_enc_base;

    assign entry_load = !entry_full[i] && push_pointer == i;

    fbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_data <= pix_data;
      stored_last <= pix_last;
      stored_cand_en <= cfg_cand_en;
      stored_enc_base <= cfg_enc_base;
    end

    assign entry_data[i] = stored_data;
    assign entry_last[i] = stored_last;
    assign entry_cand_en[i] = stored_cand_en;
    assign entry_enc_base[i] = stored_enc_base;
  end

  // Head beat check
  assign push = pix_valid & pix_ready;
  assign head_full = entry_full[pop_pointer];
  assign head_last = entry_last[pop_pointer];
  assign final_beat = beat_count == 8'd255;
  assign mismatch = head_last != final_beat;
  assign drop = discard | mismatch;
  assign write_valid = head_full & !drop;
  assign store = write_valid & write_ready;
  assign pop = head_full & (drop | write_ready);

  assign write_address = beat_count;
  assign write_data = entry_data[pop_pointer];
  assign write_cand_en = entry_cand_en[pop_pointer];
  assign write_enc_base = entry_enc_base[pop_pointer];

  // Entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_full <= 2'b00;
      push_pointer <= 1'b0;
      pop_pointer <= 1'b0;
    end else begin
      if (push) begin
        entry_full[push_pointer] <= 1'b1;
        push_pointer <= !push_pointer;
      end
      if (pop) begin
        entry_full[pop_pointer] <= 1'b0;
        pop_pointer <= !pop_pointer;
      end
    end
  end

  // Ready from the next occupancy
  assign count = {1'b0, entry_full[0]} + {1'b0, entry_full[1]};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset)
      pix_ready <= 1'b0;
    else
      pix_ready <= enc_enable & (count_next < 2'd2);
  end

  // Framing
  // After a 256th beat without pix_last every beat is dropped up to and
  // including the next pix_last. An early pix_last ends the dropped tile itself.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 8'd0;
      discard <= 1'b0;
    end else if (pop) begin
      if (discard) begin
        discard <= !head_last;
      end else if (mismatch) begin
        beat_count <= 8'd0;
        discard <= !head_last;
      end else begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  // Tile index
  // The next index is formed a cycle ahead to keep the increment off the
  // path through the head beat check. Tiles are 256 beats apart, so it is
  // always current when a tile ends.
  always_ff @(posedge clk) begin
    next_tile_index <= tile_index + 22'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      tile_index <= 22'd0;
    else if (store && final_beat)
      tile_index <= next_tile_index;
  end

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_enc_tile <= 1'b0;
      ev_frame_error <= 1'b0;
    end else begin
      ev_enc_tile <= store & final_beat;
      ev_frame_error <= pop & !discard & mismatch;
    end
  end

endmodule
