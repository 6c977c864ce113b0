// Per-subset channel range of the streamed block
//
// Every beat is first reduced to the least and greatest value of each channel
// over the pixels of each subset, and that range is then folded into the
// block's running range. A pixel outside a subset enters as 255 for the
// minimum and 0 for the maximum, so an empty subset leaves the range as is.
module fbc_tile_fit #(
  parameter int LANES = fbc_pkg::LANES
) (
  input  logic clk,
  input  logic rst,
  input  logic stall,
  input  logic scan_en,
  input  logic [LANES-1:0][3:0][7:0] beat,
  input  logic [LANES-1:0] subset,
  input  logic first,
  output logic [1:0][3:0][7:0] low,
  output logic [1:0][3:0][7:0] high
);

  logic gated_clk;
  logic [1:0][LANES-1:0][3:0][7:0] masked_low;
  logic [1:0][LANES-1:0][3:0][7:0] masked_high;
  logic [1:0][3:0][7:0] beat_low;
  logic [1:0][3:0][7:0] beat_high;
  logic [1:0][3:0][7:0] beat_low_q;
  logic [1:0][3:0][7:0] beat_high_q;

  fbc_clock_gate u_gate (
    .clk(clk),
    .enable(!stall || rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // subset masking
  for (genvar s = 0; s < 2; s++) begin : g_mask
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      for (genvar c = 0; c < 4; c++) begin : g_channel
        assign masked_low[s][l][c] = int'(subset[l]) == s ? beat[l][c] : 8'hff;
        assign masked_high[s][l][c] = int'(subset[l]) == s ? beat[l][c] : 8'h00;
      end
    end
  end

  // beat range register
  always_ff @(posedge gated_clk) begin
    beat_low_q <= beat_low;
    beat_high_q <= beat_high;
  end

  // beat range as a tree, then the block range
  for (genvar s = 0; s < 2; s++) begin : g_subset
    for (genvar c = 0; c < 4; c++) begin : g_channel
      logic [7:0] low_01;
      logic [7:0] high_01;

      assign low_01 = masked_low[s][1][c] < masked_low[s][0][c] ? masked_low[s][1][c] : masked_low[s][0][c];
      assign high_01 = masked_high[s][1][c] > masked_high[s][0][c] ? masked_high[s][1][c] : masked_high[s][0][c];

      if (LANES == 4) begin : g_four
        logic [7:0] low_23;
        logic [7:0] high_23;

        assign low_23 = masked_low[s][3][c] < masked_low[s][2][c] ? masked_low[s][3][c] : masked_low[s][2][c];
        assign high_23 = masked_high[s][3][c] > masked_high[s][2][c] ? masked_high[s][3][c] : masked_high[s][2][c];
        assign beat_low[s][c] = low_23 < low_01 ? low_23 : low_01;
        assign beat_high[s][c] = high_23 > high_01 ? high_23 : high_01;
      end else begin : g_two
        assign beat_low[s][c] = low_01;
        assign beat_high[s][c] = high_01;
      end

      // block range accumulator
      always_ff @(posedge gated_clk) begin
        if (first || beat_low_q[s][c] < low[s][c])
          low[s][c] <= beat_low_q[s][c];
        if (first || beat_high_q[s][c] > high[s][c])
          high[s][c] <= beat_high_q[s][c];
      end
    end
  end

endmodule
