// Flop FIFO of the codes read for the decoder
module fbc_dec_code_fifo #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         push,
  input  logic [114:0] push_data,
  input  logic         pop,
  output logic         not_empty,
  output logic [114:0] head
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [114:0]       entries [DEPTH];
  logic [POINTER_W:0] write_pointer;
  logic [POINTER_W:0] read_pointer;

  // The read master reserves room before it requests a burst, so a push never finds the FIFO full.
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[POINTER_W-1:0]] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign not_empty = write_pointer != read_pointer;
  assign head = entries[read_pointer[POINTER_W-1:0]];

endmodule
