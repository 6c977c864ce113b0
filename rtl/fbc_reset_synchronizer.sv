// Reset synchronizer: asserted with its pin, released on the second clock edge after the pin rises
module fbc_reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic released
);

  logic first_stage;

  // Both flops clear asynchronously, so the logic behind them is in reset from the first clock edge
  // after the pin falls. The kit has no scan flop with an asynchronous clear, so these two stay off
  // the scan chains and the pin alone controls them in test.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      released <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      released <= first_stage;
    end
  end

endmodule
