// Registered compare of two candidate results.
// The low input always carries the lower candidate numbers, so it wins ties.
// A result whose valid is low loses.
module fbc_compare_node (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         low_valid,
  input  logic [23:0]  low_error,
  input  logic [127:0] low_code,
  input  logic         high_valid,
  input  logic [23:0]  high_error,
  input  logic [127:0] high_code,

  output logic         best_valid,
  output logic [23:0]  best_error,
  output logic [127:0] best_code
);

  logic low_wins;
  logic valid_clock;
  logic data_clock;

  assign low_wins = low_valid & (!high_valid | low_error <= high_error);

  // Valid
  fbc_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!stall | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (reset)
      best_valid <= 1'b0;
    else
      best_valid <= low_valid | high_valid;
  end

  // Error and code, loaded only with a result
  fbc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (!stall & (low_valid | high_valid)),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    best_error <= low_wins ? low_error : high_error;
    best_code <= low_wins ? low_code : high_code;
  end

endmodule
