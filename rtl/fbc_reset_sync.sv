// Reset synchronizer with registered copies for distant loads
module fbc_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic              reset,
  output logic [COPIES-1:0] reset_copy
);

  logic released;

  fbc_reset_synchronizer u_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .released (released)
  );

  assign reset = !released;

  // The copies are equal by design and each is placed near its own load, so
  // every copy is kept from being merged in synthesis.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      reset_copy[i] <= !released;
    end
  end

endmodule
