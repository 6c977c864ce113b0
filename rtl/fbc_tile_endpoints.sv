// Endpoint pipeline of one candidate
//
// Five register stages, each loaded once per block as the block's last beat
// passes the matching control stage: endpoints and directions, squares,
// squared lengths, index thresholds, inner palette colors.
// Each stage then holds for the whole block, which is exactly the window in
// which the lane stage that reads it sees the block's beats. The planar
// anchors take three steps beside them (corner offsets, scaled sums, clamp)
// and join the endpoints in the fourth stage.
module fbc_tile_endpoints (
  input  logic clk,
  input  logic stall,
  input  logic scan_en,
  input  logic [4:0] load,
  input  logic single,
  input  logic planar,
  input  logic [1:0][3:0][7:0] low,
  input  logic [1:0][3:0][7:0] high,
  input  logic [3:0][7:0] origin,
  input  logic [3:0][7:0] corner_horizontal,
  input  logic [3:0][7:0] corner_vertical,
  output logic [1:0][1:0][3:0][7:0] endpoint,
  output logic [1:0][3:0][7:0] direction,
  output logic [1:0][2:0][17:0] threshold,
  output logic [1:0][1:0][3:0][7:0] endpoint_plane,
  output logic [1:0][3:0][3:0][7:0] palette
);

  logic [4:0] gated_clk;
  logic [1:0][1:0][3:0][7:0] expanded;
  logic signed [3:0][8:0] offset_horizontal;
  logic signed [3:0][8:0] offset_vertical;
  logic signed [3:0][9:0] anchor_horizontal;
  logic signed [3:0][9:0] anchor_vertical;
  logic signed [3:0][9:0] anchor_horizontal_q;
  logic signed [3:0][9:0] anchor_vertical_q;
  logic [3:0][7:0] anchor_horizontal_clamped;
  logic [3:0][7:0] anchor_vertical_clamped;
  logic [1:0][1:0][3:0][7:0] endpoint_next;
  logic [1:0][3:0][7:0] direction_next;
  logic [1:0][3:0][7:0] direction_first;
  logic [1:0][3:0][15:0] square_next;
  logic [1:0][3:0][15:0] square;
  logic [1:0][17:0] length_next;
  logic [1:0][17:0] length;
  logic [1:0][2:0][17:0] threshold_next;
  logic [1:0][24:0] length_21;
  logic [1:0][24:0] length_107;
  logic [1:0][1:0][3:0][7:0] endpoint_palette;
  logic [1:0][1:0][3:0][7:0] mix;
  logic [1:0][1:0][3:0][7:0] mix_q;

  function automatic logic [7:0] clamp(input logic signed [9:0] value);
    if (value < 0)
      return 8'd0;
    else if (value > 255)
      return 8'd255;
    else
      return value[7:0];
  endfunction

  for (genvar k = 0; k < 5; k++) begin : g_gate
    fbc_clock_gate u_gate (
      .clk(clk),
      .enable(!stall && load[k]),
      .test_enable(scan_en),
      .gated_clk(gated_clk[k])
    );
  end

  // quantize and expand
  for (genvar s = 0; s < 2; s++) begin : g_subset
    for (genvar c = 0; c < 4; c++) begin : g_channel
      logic [4:0] code_low;
      logic [4:0] code_high;

      fbc_quantize5 u_quantize_low (
        .value(low[s][c]),
        .code(code_low)
      );

      fbc_quantize5 u_quantize_high (
        .value(high[s][c]),
        .code(code_high)
      );

      fbc_expand5 u_expand_low (
        .code(code_low),
        .value(expanded[s][0][c])
      );

      fbc_expand5 u_expand_high (
        .code(code_high),
        .value(expanded[s][1][c])
      );
    end
  end

  // endpoints and directions by mode
  always_comb begin
    endpoint_next = expanded;
    if (single) begin
      endpoint_next[0][0] = low[0];
      endpoint_next[0][1] = high[0];
    end
    if (planar)
      endpoint_next[0][0] = origin;
  end

  for (genvar s = 0; s < 2; s++) begin : g_direction
    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign direction_next[s][c] = endpoint_next[s][1][c] - endpoint_next[s][0][c];
    end
  end

  always_ff @(posedge gated_clk[0]) begin
    endpoint <= endpoint_next;
    direction_first <= direction_next;
    for (int c = 0; c < 4; c++) begin
      offset_horizontal[c] <= {1'b0, corner_horizontal[c]} - {1'b0, origin[c]};
      offset_vertical[c] <= {1'b0, corner_vertical[c]} - {1'b0, origin[c]};
    end
  end

  // planar anchor sums
  for (genvar c = 0; c < 4; c++) begin : g_anchor
    fbc_tile_anchor u_horizontal (
      .origin(endpoint[0][0][c]),
      .offset(offset_horizontal[c]),
      .anchor(anchor_horizontal[c])
    );

    fbc_tile_anchor u_vertical (
      .origin(endpoint[0][0][c]),
      .offset(offset_vertical[c]),
      .anchor(anchor_vertical[c])
    );
  end

  // squares and scaled anchors
  for (genvar s = 0; s < 2; s++) begin : g_square
    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign square_next[s][c] = {8'd0, direction_first[s][c]} * {8'd0, direction_first[s][c]};
    end
  end

  always_ff @(posedge gated_clk[1]) begin
    direction <= direction_first;
    anchor_horizontal_q <= anchor_horizontal;
    anchor_vertical_q <= anchor_vertical;
    square <= square_next;
  end

  // squared lengths
  for (genvar s = 0; s < 2; s++) begin : g_length
    assign length_next[s] = {2'd0, square[s][0]} + {2'd0, square[s][1]} + {2'd0, square[s][2]} + {2'd0, square[s][3]};
  end

  always_ff @(posedge gated_clk[2]) begin
    length <= length_next;
  end

  // anchor clamp
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      anchor_horizontal_clamped[c] = clamp(anchor_horizontal_q[c]);
      anchor_vertical_clamped[c] = clamp(anchor_vertical_q[c]);
    end
  end

  // Thresholds are the palette midpoints 21, 64 and 107 over 128 of the
  // squared length, rounded down. A strict compare of the projection against
  // them gives the same index as a strict compare of 128 t against w len2.
  for (genvar s = 0; s < 2; s++) begin : g_threshold
    assign length_21[s] = {3'd0, length[s], 4'd0} + {5'd0, length[s], 2'd0} + {7'd0, length[s]};
    assign length_107[s] = {1'd0, length[s], 6'd0} + {2'd0, length[s], 5'd0} + {4'd0, length[s], 3'd0} + {6'd0, length[s], 1'd0} + {7'd0, length[s]};
    assign threshold_next[s][0] = {2'd0, length_21[s][22:7]};
    assign threshold_next[s][1] = {1'd0, length[s][17:1]};
    assign threshold_next[s][2] = length_107[s][24:7];
  end

  always_ff @(posedge gated_clk[3]) begin
    threshold <= threshold_next;
    endpoint_plane <= endpoint;
    if (planar) begin
      endpoint_plane[0][1] <= anchor_horizontal_clamped;
      endpoint_plane[1][0] <= anchor_vertical_clamped;
    end
  end

  // The inner colors are taken from the first stage, which still holds the
  // block, to keep their load off the planar endpoints of the lanes.
  for (genvar s = 0; s < 2; s++) begin : g_palette
    for (genvar c = 0; c < 4; c++) begin : g_channel
      fbc_palette_mix u_mix (
        .e0(endpoint[s][0][c]),
        .e1(endpoint[s][1][c]),
        .color1(mix[s][0][c]),
        .color2(mix[s][1][c])
      );
    end
  end

  always_ff @(posedge gated_clk[4]) begin
    mix_q <= mix;
    endpoint_palette <= endpoint_plane;
  end

  for (genvar s = 0; s < 2; s++) begin : g_color
    assign palette[s][0] = endpoint_palette[s][0];
    assign palette[s][1] = mix_q[s][0];
    assign palette[s][2] = mix_q[s][1];
    assign palette[s][3] = endpoint_palette[s][1];
  end

endmodule
