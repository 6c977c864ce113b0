// One pixel lane of the index and error datapath
//
// The pixel's offset from its subset's e0 is projected onto the subset's
// direction, and the projection is compared with the three thresholds to give
// the 2-bit index. The pixel is then rebuilt from the palette, or from the
// plane for the planar candidate, and the squared error of its four channels
// is summed.
module fbc_tile_lane (
  input  logic clk,
  input  logic rst,
  input  logic stall,
  input  logic scan_en,
  input  logic planar,
  input  logic [3:0][7:0] pixel,
  input  logic subset_offset,
  input  logic [1:0][1:0][3:0][7:0] endpoint,
  input  logic subset_product,
  input  logic [1:0][3:0][7:0] direction,
  input  logic subset_compare,
  input  logic [3:0] position,
  input  logic [1:0][2:0][17:0] threshold,
  input  logic [1:0][1:0][3:0][7:0] endpoint_plane,
  input  logic [3:0][7:0] pixel_error,
  input  logic subset_error,
  input  logic [1:0][3:0][3:0][7:0] palette,
  output logic [1:0] index,
  output logic [17:0] error
);

  logic gated_clk;
  logic [3:0][7:0] low_endpoint;
  logic [3:0][7:0] subset_direction;
  logic [2:0][17:0] subset_threshold;
  logic [3:0][3:0][7:0] subset_palette;
  logic [3:0][7:0] color;
  logic [3:0][8:0] offset;
  logic [3:0][16:0] product;
  logic signed [18:0] projection;
  logic [3:0][7:0] plane;
  logic [3:0][7:0] plane_q;
  logic [3:0][7:0] rebuilt;
  logic [3:0][8:0] difference;
  logic [3:0][7:0] distance;
  logic [3:0][15:0] square;

  fbc_clock_gate u_gate (
    .clk(clk),
    .enable(!stall || rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // subset selects
  assign low_endpoint = subset_offset ? endpoint[1][0] : endpoint[0][0];
  assign subset_direction = subset_product ? direction[1] : direction[0];
  assign subset_threshold = subset_compare ? threshold[1] : threshold[0];
  assign subset_palette = subset_error ? palette[1] : palette[0];

  // offset from e0
  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 4; c++) begin
      offset[c] <= {1'b0, pixel[c]} - {1'b0, low_endpoint[c]};
    end
  end

  // products with the direction
  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 4; c++) begin
      product[c] <= 17'($signed(offset[c]) * $signed({1'b0, subset_direction[c]}));
    end
  end

  // projection
  always_ff @(posedge gated_clk) begin
    projection <= 19'($signed(product[0])) + 19'($signed(product[1])) + 19'($signed(product[2])) + 19'($signed(product[3]));
  end

  // index
  always_ff @(posedge gated_clk) begin
    index <= 2'(projection > $signed({1'b0, subset_threshold[0]}))
           + 2'(projection > $signed({1'b0, subset_threshold[1]}))
           + 2'(projection > $signed({1'b0, subset_threshold[2]}));
  end

  // planar value
  for (genvar c = 0; c < 4; c++) begin : g_plane
    fbc_planar_channel u_plane (
      .origin(endpoint_plane[0][0][c]),
      .horizontal(endpoint_plane[0][1][c]),
      .vertical(endpoint_plane[1][0][c]),
      .x(position[1:0]),
      .y(position[3:2]),
      .value(plane[c])
    );
  end

  always_ff @(posedge gated_clk) begin
    plane_q <= plane;
  end

  // distance to the rebuilt pixel
  always_comb begin
    case (index)
      2'd0: color = subset_palette[0];
      2'd1: color = subset_palette[1];
      2'd2: color = subset_palette[2];
      default: color = subset_palette[3];
    endcase
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rebuilt[c] = planar ? plane_q[c] : color[c];
      difference[c] = {1'b0, pixel_error[c]} - {1'b0, rebuilt[c]};
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 4; c++) begin
      distance[c] <= $signed(difference[c]) < 0 ? 8'(-difference[c]) : 8'(difference[c]);
    end
  end

  // squares
  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 4; c++) begin
      square[c] <= {8'd0, distance[c]} * {8'd0, distance[c]};
    end
  end

  // channel sum
  always_ff @(posedge gated_clk) begin
    error <= {2'd0, square[0]} + {2'd0, square[1]} + {2'd0, square[2]} + {2'd0, square[3]};
  end

endmodule
