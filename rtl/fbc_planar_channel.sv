// Planar reconstruction of one channel in quarter steps, rounded and clamped
module fbc_planar_channel (
  input  logic [7:0] origin,
  input  logic [7:0] horizontal,
  input  logic [7:0] vertical,
  input  logic [1:0] x,
  input  logic [1:0] y,
  output logic [7:0] value
);

  logic [12:0] horizontal_double;
  logic [12:0] horizontal_single;
  logic [12:0] vertical_double;
  logic [12:0] vertical_single;
  logic [12:0] origin_double_x;
  logic [12:0] origin_single_x;
  logic [12:0] origin_double_y;
  logic [12:0] origin_single_y;
  logic [12:0] sum;
  logic signed [10:0] quarter;

  // 4 O + x (H - O) + y (V - O) + 2 as one flat sum of selected terms, so that
  // no difference is formed ahead of the multiplies by x and y
  assign horizontal_double = x[1] ? {4'd0, horizontal, 1'b0} : 13'd0;
  assign horizontal_single = x[0] ? {5'd0, horizontal} : 13'd0;
  assign vertical_double = y[1] ? {4'd0, vertical, 1'b0} : 13'd0;
  assign vertical_single = y[0] ? {5'd0, vertical} : 13'd0;

  // The origin terms are subtracted as one's complements. Each adds -1, and
  // the constant 6 restores the four of them along with the rounding 2.
  assign origin_double_x = x[1] ? ~{4'd0, origin, 1'b0} : 13'h1fff;
  assign origin_single_x = x[0] ? ~{5'd0, origin} : 13'h1fff;
  assign origin_double_y = y[1] ? ~{4'd0, origin, 1'b0} : 13'h1fff;
  assign origin_single_y = y[0] ? ~{5'd0, origin} : 13'h1fff;

  assign sum = {3'd0, origin, 2'd0}
             + horizontal_double
             + horizontal_single
             + vertical_double
             + vertical_single
             + origin_double_x
             + origin_single_x
             + origin_double_y
             + origin_single_y
             + 13'd6;
  assign quarter = sum[12:2];

  always_comb begin
    if (quarter < 0)
      value = 8'd0;
    else if (quarter > 255)
      value = 8'd255;
    else
      value = quarter[7:0];
  end

endmodule
