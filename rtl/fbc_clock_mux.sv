// Test clock select
module fbc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // select is static in each mode, so a plain mux cannot glitch
  assign clk_out = select ? clk_test : clk_func;

endmodule
