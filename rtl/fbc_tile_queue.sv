// Queue of tile addresses between the block reader and the AW channel.
// A tile's address is pushed when the reader starts the tile and popped with
// the AW of its last burst. Two entries are enough because the reader cannot
// finish a tile while the codes of the tile before the last are still short
// of their AW: the compare tree and the code FIFO hold far fewer than 64 codes.
module fbc_tile_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [21:0] push_address,
  input  logic        pop,
  output logic [21:0] head
);

  logic [21:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_address;
  end

  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      count <= count + 2'(push) - 2'(pop);
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && count == 2'd2));
      assert (!(pop && count == 2'd0));
    end
  end
`endif

endmodule
