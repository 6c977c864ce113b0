// Stall decision and its registered copies.
// The code FIFO is the only source of back-pressure. A stall is needed when
// the FIFO would have no room for a code in the next cycle, counting the code
// written in this cycle but no pop, which may not come. All copies load
// stall_next at the same edge, so the tiles, the launch registers and the
// compare nodes hold in the same cycle.
module fbc_stall_ctrl #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic       clk,
  input  logic [3:0] fifo_count,
  input  logic       code_write,
  output logic       stall_next,
  output logic [7:0] stall_tile,
  output logic [1:0] stall_launch,
  output logic [6:0] stall_node,
  output logic       stall_write
);

  localparam int COPIES = 18;

  logic [COPIES-1:0] stall_copy;

  assign stall_next = fifo_count + {3'd0, code_write} >= 4'(FIFO_DEPTH);

  // Copies
  // The copies are equal by design and each is placed near its own load, so
  // every copy is kept from being merged in synthesis. They take no reset:
  // the FIFO count is cleared in the first cycle of a reset, so every copy is
  // low from the second, and the clock gates they feed stay open while the
  // reset is asserted. This keeps the central reset off the far copies.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      stall_copy[i] <= stall_next;
    end
  end

  assign stall_tile = stall_copy[7:0];
  assign stall_launch = stall_copy[9:8];
  assign stall_node = stall_copy[16:10];
  assign stall_write = stall_copy[17];

endmodule
