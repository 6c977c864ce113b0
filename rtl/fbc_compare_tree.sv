// Compare tree over the eight candidate results.
// Level 1 pairs neighbouring tiles on each side, level 2 joins each side at
// the center's edge and level 3 picks the winner at the center. Every level
// is registered and held by its own stall copy, and the lower candidates
// always enter as the low input.
module fbc_compare_tree (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [6:0]   stall,

  input  logic [7:0]   result_valid,
  input  logic [23:0]  result_error [8],
  input  logic [127:0] result_code [8],

  output logic         code_valid,
  output logic [127:0] code
);

  logic         pair_valid [4];
  logic [23:0]  pair_error [4];
  logic [127:0] pair_code [4];
  logic         side_valid [2];
  logic [23:0]  side_error [2];
  logic [127:0] side_code [2];
  logic [23:0]  center_error;

  // Level 1 in the channels
  fbc_compare_node u_node_w3_w2 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .stall      (stall[0]),
    .low_valid  (result_valid[0]),
    .low_error  (result_error[0]),
    .low_code   (result_code[0]),
    .high_valid (result_valid[1]),
    .high_error (result_error[1]),
    .high_code  (result_code[1]),
    .best_valid (pair_valid[0]),
    .best_error (pair_error[0]),
    .best_code  (pair_code[0])
  );

  fbc_compare_node u_node_w1_w0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .stall      (stall[1]),
    .low_valid  (result_valid[2]),
    .low_error  (result_error[2]),
    .low_code   (result_code[2]),
    .high_valid (result_valid[3]),
    .high_error (result_error[3]),
    .high_code  (result_code[3]),
    .best_valid (pair_valid[1]),
    .best_error (pair_error[1]),
    .best_code  (pair_code[1])
  );

  fbc_compare_node u_node_e0_e1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .stall      (stall[2]),
    .low_valid  (result_valid[4]),
    .low_error  (result_error[4]),
    .low_code   (result_code[4]),
    .high_valid (result_valid[5]),
    .high_error (result_error[5]),
    .high_code  (result_code[5]),
    .best_valid (pair_valid[2]),
    .best_error (pair_error[2]),
    .best_code  (pair_code[2])
  );

  fbc_compare_node u_node_e2_e3 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .stall      (stall[3]),
    .low_valid  (result_valid[6]),
    .low_error  (result_error[6]),
    .low_code   (result_code[6]),
    .high_valid (result_valid[7]),
    .high_error (result_error[7]),
    .high_code  (result_code[7]),
    .best_valid (pair_valid[3]),
    .best_error (pair_error[3]),
    .best_code  (pair_code[3])
  );

  // Level 2 at the center's edges
  fbc_compare_node u_node_west (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .stall      (stall[4]),
    .low_valid  (pair_valid[0]),
    .low_error  (pair_error[0]),
    .low_code   (pair_code[0]),
    .high_valid (pair_valid[1]),
    .high_error (pair_error[1]),
    .high_code  (pair_code[1]),
    .best_valid (side_valid[0]),
    .best_error (side_error[0]),
    .best_code  (side_code[0])
  );

  fbc_compare_node u_node_east (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .stall      (stall[5]),
    .low_valid  (pair_valid[2]),
    .low_error  (pair_error[2]),
    .low_code   (pair_code[2]),
    .high_valid (pair_valid[3]),
    .high_error (pair_error[3]),
    .high_code  (pair_code[3]),
    .best_valid (side_valid[1]),
    .best_error (side_error[1]),
    .best_code  (side_code[1])
  );

  // Level 3 at the center
  fbc_compare_node u_node_center (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .stall      (stall[6]),
    .low_valid  (side_valid[0]),
    .low_error  (side_error[0]),
    .low_code   (side_code[0]),
    .high_valid (side_valid[1]),
    .high_error (side_error[1]),
    .high_code  (side_code[1]),
    .best_valid (code_valid),
    .best_error (center_error),
    .best_code  (code)
  );

endmodule
