// Pixel port with its two-entry pin register, tile framing, tile index and encoder frame.
// The entries load straight from the pins, so pix_ready can come from a flop and still stay high
// while the head beat is written on every cycle. The head beat is checked against the beat count and
// written to the input buffer at its beat index, or dropped when it breaks the framing. A start
// closes the port, waits until the entries are empty and then opens a frame at tile index 0.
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
  input  logic [21:0]  cfg_enc_count,
  input  logic         enc_start,

  output logic         write_valid,
  input  logic         write_ready,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic [7:0]   write_cand_en,
  output logic [21:0]  write_enc_base,
  output logic [21:0]  tile_index,

  output logic         enc_open,
  output logic         ev_enc_tile,
  output logic         ev_frame_error
);

  wire  [1:0][127:0] entry_data;
  wire  [1:0]   entry_last;
  wire  [1:0][7:0] entry_cand_en;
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

  logic         start_waiting;
  logic         apply;
  logic         frame_open;
  logic         frame_last;
  logic         frame_end;
  logic         last_taken;
  logic         last_pending;
  logic         left_one;
  logic         left_two;
  logic [21:0]  tiles_left;
  logic [21:0]  frame_base;

  // Pin entries
  // A free entry under the push pointer loads the pins on every cycle, so the
  // data pins see no logic before their flops.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_load;
    logic         entry_clock;
    logic [127:0] stored_data;
    logic         stored_last;
    logic [7:0]   stored_cand_en;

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
    end

    assign entry_data[i] = stored_data;
    assign entry_last[i] = stored_last;
    assign entry_cand_en[i] = stored_cand_en;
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
  assign write_enc_base = frame_base;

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
      pix_ready <= enc_enable & frame_open & !frame_end & !start_waiting & !enc_start & (count_next < 2'd2);
  end

  // Encoder frame
  // The frame counts the pix_last beats taken at the pins and closes in the cycle its last tile ends
  // there. A start lowers pix_ready in the cycle after it arrives, which leaves only the beats already
  // in the entries to be written or dropped before it is applied.
  assign apply = start_waiting & (entry_full == 2'b00);
  assign last_taken = push & pix_last;
  assign frame_end = last_taken & frame_last;

  // The tile count follows the pins one cycle late, so that pix_last drives only a few flops.
  // frame_last is formed from the late count and the pix_last not yet subtracted, so it is exact
  // for the next beat, also when two tiles end in consecutive cycles.
  assign left_one = last_pending ? tiles_left == 22'd2 : tiles_left == 22'd1;
  assign left_two = last_pending ? tiles_left == 22'd3 : tiles_left == 22'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_waiting <= 1'b0;
      frame_open <= 1'b0;
      frame_last <= 1'b0;
      last_pending <= 1'b0;
      tiles_left <= 22'd0;
    end else begin
      start_waiting <= (start_waiting | enc_start) & !apply;
      last_pending <= last_taken;
      if (apply) begin
        frame_open <= cfg_enc_count != 22'd0;
        frame_last <= cfg_enc_count == 22'd1;
        tiles_left <= cfg_enc_count;
      end else begin
        frame_open <= frame_open & !frame_end;
        frame_last <= last_taken ? left_two : left_one;
        if (last_pending)
          tiles_left <= tiles_left - 22'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (apply)
      frame_base <= cfg_enc_base;
  end

  assign enc_open = frame_open | start_waiting;

  // Framing
  // After a 256th beat without pix_last every beat is dropped up to and
  // including the next pix_last. An early pix_last ends the dropped tile itself.
  always_ff @(posedge clk) begin
    if (reset || apply) begin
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
  // Every pix_last that leaves the entries ends a tile, stored or dropped.
  always_ff @(posedge clk) begin
    if (reset || apply)
      tile_index <= 22'd0;
    else if (pop && head_last)
      tile_index <= tile_index + 22'd1;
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
