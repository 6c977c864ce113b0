// Code FIFO of flops, one clock gate per entry
module fbc_code_fifo #(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic [127:0]               write_data,
  input  logic                       pop,
  output logic [127:0]               head,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  wire  [DEPTH-1:0][127:0] entry;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_load;
    logic         entry_clock;
    logic [127:0] stored;

    assign entry_load = write && write_pointer == i;

    fbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_pointer];

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_W + 1)'(write) - (POINTER_W + 1)'(pop);
    end
  end

  // Never written while full, never popped while empty
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(write && count == (POINTER_W + 1)'(DEPTH)));
      assert (!(pop && count == 0));
    end
  end
`endif

endmodule
