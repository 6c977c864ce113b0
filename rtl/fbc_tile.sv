// Candidate encoder tile
//
// The tile encodes each streamed 4x4 block with the candidate chosen by the
// strap cand_id and returns the squared error and the complete code. Beats of
// LANES pixels are reduced to per-subset channel ranges while a delay line
// keeps them until the endpoint pipeline has formed the endpoints, directions
// and thresholds. The lanes then pick indices, rebuild the pixels and sum the
// error, and the last beat of a block loads the result register.
module fbc_tile #(
  parameter int LANES = fbc_pkg::LANES
) (
  input  logic clk,
  input  logic rst,
  input  logic stall,
  input  logic [2:0] cand_id,
  input  logic [127:0] bcast_row,
  input  logic [fbc_pkg::TAG_W-1:0] bcast_tag,
  output logic res_valid,
  output logic [23:0] res_error,
  output logic [127:0] res_code,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  localparam int BEATS = 16 / LANES;
  localparam int POSITION_W = $clog2(BEATS);
  localparam logic [POSITION_W-1:0] LAST_BEAT = POSITION_W'(BEATS - 1);

  // Beats enter the lanes once the first endpoint register is loaded, and the
  // error stage reads them again four stages later. The control pipeline
  // follows each beat from the input register to the error sum.
  localparam int PROJECT_STAGE = BEATS + 3;
  localparam int ERROR_STAGE = PROJECT_STAGE + 4;
  localparam int SUM_STAGE = PROJECT_STAGE + 7;
  localparam int DELAY_GROUP = 8 / LANES;
  localparam int DELAY_GATES = (ERROR_STAGE + DELAY_GROUP - 1) / DELAY_GROUP;

  logic input_clk;
  logic control_clk;
  logic code_clk;
  logic result_clk;

  logic [127:0] row;
  logic [fbc_pkg::TAG_W-1:0] tag;
  logic [2:0] candidate;
  logic single;
  logic planar;
  logic [15:0] partition;

  logic valid_in;
  logic enable_in;
  logic [POSITION_W-1:0] position_in;
  logic [LANES-1:0] subset_in;
  logic valid [0:SUM_STAGE];
  logic enable [0:SUM_STAGE];
  logic [POSITION_W-1:0] position [0:SUM_STAGE];
  logic [LANES-1:0] subset [0:SUM_STAGE];
  logic [LANES-1:0][3:0][7:0] beat_in;
  logic [DELAY_GATES-1:0] delay_clk;

  logic [1:0][3:0][7:0] low;
  logic [1:0][3:0][7:0] high;
  logic [4:0] endpoint_load;
  logic [1:0][1:0][3:0][7:0] endpoint;
  logic [1:0][3:0][7:0] direction;
  logic [1:0][2:0][17:0] threshold;
  logic [1:0][1:0][3:0][7:0] endpoint_plane;
  logic [1:0][3:0][3:0][7:0] palette;

  logic [LANES-1:0][1:0] index;
  logic [LANES-1:0][17:0] lane_error;
  logic [31:0] index_block;
  logic [31:0] code_index;
  logic [95:0] code_endpoint;
  logic [79:0] code_quantized;
  logic [95:0] code_endpoint_next;
  logic [23:0] error_sum;
  logic [23:0] error_next;
  logic result_load;
  logic [127:0] code_next;

  assign scan_out = 2'b00;

  // clock gates
  fbc_clock_gate u_input_gate (
    .clk(clk),
    .enable(!stall || rst),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  fbc_clock_gate u_control_gate (
    .clk(clk),
    .enable(!stall || rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  fbc_clock_gate u_code_gate (
    .clk(clk),
    .enable(!stall || rst),
    .test_enable(scan_en),
    .gated_clk(code_clk)
  );

  // The result holds until the next res_valid, so a reset must not load it.
  fbc_clock_gate u_result_gate (
    .clk(clk),
    .enable(!stall && result_load && !rst),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // input register and strap
  always_ff @(posedge input_clk) begin
    row <= bcast_row;
    tag <= bcast_tag;
    candidate <= cand_id;
    single <= cand_id == 3'd0;
    planar <= cand_id == 3'd1;
    partition <= fbc_pkg::partition_mask(cand_id);
  end

  // beat and its control
  if (LANES == 4) begin : g_row_beat
    assign position_in = POSITION_W'(tag[fbc_pkg::TAG_ROW_LSB +: 2]);
    assign beat_in = row;
  end else begin : g_half_row_beat
    assign position_in = POSITION_W'({tag[fbc_pkg::TAG_ROW_LSB +: 2], tag[fbc_pkg::TAG_PHASE]});
    assign beat_in = tag[fbc_pkg::TAG_PHASE] ? row[127:64] : row[63:0];
  end

  assign valid_in = tag[fbc_pkg::TAG_VALID];
  assign enable_in = tag[fbc_pkg::TAG_MASK_LSB + int'(candidate)];

  // subset bits of this beat's pixels
  always_comb begin
    subset_in = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (position_in == POSITION_W'(beat))
        subset_in = partition[beat * LANES +: LANES];
    end
  end

  // control pipeline
  // Stage 0 is the input register's own beat, so register k keeps index k in the netlist too.
  always_comb begin
    valid[0] = valid_in;
    enable[0] = enable_in;
    position[0] = position_in;
    subset[0] = subset_in;
  end

  always_ff @(posedge control_clk) begin
    for (int k = 1; k <= SUM_STAGE; k++) begin
      valid[k] <= valid[k-1] && !rst;
      enable[k] <= enable[k-1];
      position[k] <= position[k-1];
      subset[k] <= subset[k-1];
    end
  end

  // beat delay line
  for (genvar g = 0; g < DELAY_GATES; g++) begin : g_delay_gate
    fbc_clock_gate u_gate (
      .clk(clk),
      .enable(!stall || rst),
      .test_enable(scan_en),
      .gated_clk(delay_clk[g])
    );
  end

  for (genvar k = 1; k <= ERROR_STAGE; k++) begin : g_delay
    logic [LANES-1:0][3:0][7:0] beat;

    if (k == 1) begin : g_first
      always_ff @(posedge delay_clk[0]) begin
        beat <= beat_in;
      end
    end else begin : g_next
      always_ff @(posedge delay_clk[(k - 1) / DELAY_GROUP]) begin
        beat <= g_delay[k-1].beat;
      end
    end
  end

  // channel ranges
  fbc_tile_fit #(
    .LANES(LANES)
  ) u_fit (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .scan_en(scan_en),
    .beat(g_delay[1].beat),
    .subset(subset[1]),
    .first(position[2] == '0),
    .low(low),
    .high(high)
  );

  // endpoints
  for (genvar k = 0; k < 5; k++) begin : g_endpoint_load
    assign endpoint_load[k] = valid[k+3] && position[k+3] == LAST_BEAT;
  end

  // When the range is complete the block's beat b sits in delay stage
  // BEATS + 2 - b, so the planar corners are read straight from the line.
  fbc_tile_endpoints u_endpoints (
    .clk(clk),
    .stall(stall),
    .scan_en(scan_en),
    .load(endpoint_load),
    .single(single),
    .planar(planar),
    .low(low),
    .high(high),
    .origin(g_delay[BEATS + 2].beat[0]),
    .corner_horizontal(g_delay[BEATS + 2 - 3 / LANES].beat[3 % LANES]),
    .corner_vertical(g_delay[BEATS + 2 - 12 / LANES].beat[0]),
    .endpoint(endpoint),
    .direction(direction),
    .threshold(threshold),
    .endpoint_plane(endpoint_plane),
    .palette(palette)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fbc_tile_lane u_lane (
      .clk(clk),
      .rst(rst),
      .stall(stall),
      .scan_en(scan_en),
      .planar(planar),
      .pixel(g_delay[PROJECT_STAGE].beat[l]),
      .subset_offset(subset[PROJECT_STAGE][l]),
      .endpoint(endpoint),
      .subset_product(subset[PROJECT_STAGE + 1][l]),
      .direction(direction),
      .subset_compare(subset[PROJECT_STAGE + 3][l]),
      .position(4'(position[PROJECT_STAGE + 3] * LANES + l)),
      .threshold(threshold),
      .endpoint_plane(endpoint_plane),
      .pixel_error(g_delay[ERROR_STAGE].beat[l]),
      .subset_error(subset[ERROR_STAGE][l]),
      .palette(palette),
      .index(index[l]),
      .error(lane_error[l])
    );
  end

  // endpoint fields of the code
  for (genvar s = 0; s < 2; s++) begin : g_code_subset
    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign code_quantized[40 * s + 5 * c +: 5] = palette[s][0][c][7:3];
      assign code_quantized[40 * s + 20 + 5 * c +: 5] = palette[s][3][c][7:3];
    end
  end

  assign code_endpoint_next = single || planar ? {palette[1][0], palette[0][3], palette[0][0]} : {16'd0, code_quantized};

  // index collection and code fields
  always_ff @(posedge code_clk) begin
    // The beats of a block arrive in order, so the indices shift in from the top and position 0
    // ends in the low bits. Yosys dropped the upper part of an indexed write here.
    if (valid[ERROR_STAGE])
      index_block <= {index, index_block[31:2 * LANES]};
    if (valid[ERROR_STAGE] && position[ERROR_STAGE] == LAST_BEAT)
      code_endpoint <= code_endpoint_next;
    if (valid[ERROR_STAGE + 1] && position[ERROR_STAGE + 1] == LAST_BEAT)
      code_index <= index_block;
  end

  // error sum
  always_comb begin
    error_next = position[SUM_STAGE] == '0 ? 24'd0 : error_sum;
    for (int l = 0; l < LANES; l++) begin
      error_next = error_next + 24'(lane_error[l]);
    end
  end

  always_ff @(posedge code_clk) begin
    error_sum <= error_next;
  end

  // code assembly
  always_comb begin
    code_next = 128'd0;
    code_next[2:0] = candidate;
    code_next[66:3] = code_endpoint[63:0];
    if (single) begin
      code_next[98:67] = code_index;
    end else if (planar) begin
      code_next[98:67] = code_endpoint[95:64];
    end else begin
      code_next[82:67] = code_endpoint[79:64];
      code_next[114:83] = code_index;
    end
  end

  // result
  assign result_load = valid[SUM_STAGE] && enable[SUM_STAGE] && position[SUM_STAGE] == LAST_BEAT;

  always_ff @(posedge control_clk) begin
    res_valid <= result_load && !rst;
  end

  always_ff @(posedge result_clk) begin
    res_error <= error_next;
    res_code <= code_next;
  end

endmodule
