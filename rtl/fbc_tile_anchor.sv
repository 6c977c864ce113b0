// Planar anchor of one channel before clamping, from the corner's offset to the origin
module fbc_tile_anchor (
  input  logic [7:0] origin,
  input  logic signed [8:0] offset,
  output logic signed [9:0] anchor
);

  logic signed [15:0] sum;

  // O + ((85 d + 32) >>> 6) with O moved inside the shift as 64 O
  assign sum = $signed({2'b00, origin, 6'd0}) + 16'sd85 * 16'(offset) + 16'sd32;
  assign anchor = sum[15:6];

endmodule
