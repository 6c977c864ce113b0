// Input buffer of two tile slots in four single-port SRAMs.
// Slot 0 is SRAM pair A and slot 1 pair B, and every word holds the beat of
// its beat index, the low half in the first macro of the pair. The writer
// fills one slot while the reader empties the other. A slot turns full with
// its last write and goes back to the writer in the cycle after the reader's
// last step, so a slot is never read and written in one cycle.
module fbc_input_buffer (
  input  logic         clk,
  input  logic         reset,

  input  logic         write_valid,
  output logic         write_ready,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  input  logic [7:0]   write_cand_en,
  input  logic [21:0]  write_enc_base,
  input  logic [21:0]  tile_index,

  output logic         read_available,
  input  logic         read_enable,
  input  logic         read_done,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  output logic [7:0]   read_mask,
  output logic [21:0]  read_tile_address
);

  logic        write_slot;
  logic        read_slot;
  logic [1:0]  slot_full;
  logic [7:0]  slot_mask [2];
  logic [21:0] slot_tile_address [2];
  logic        store;
  logic        data_slot;

  logic        write_a;
  logic        write_b;
  logic        read_a;
  logic        read_b;
  logic [7:0]  address_a;
  logic [7:0]  address_b;
  logic [127:0] data_a;
  logic [127:0] data_b;

  assign write_ready = !slot_full[write_slot];
  assign store = write_valid & write_ready;
  assign read_available = slot_full[read_slot];

  // Slot ownership
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      slot_full <= 2'b00;
    end else begin
      if (store && write_address == 8'd255) begin
        slot_full[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (read_done) begin
        slot_full[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  // Tile configuration
  // An all-zero enable mask selects candidate 0, so every block gets a code.
  always_ff @(posedge clk) begin
    if (store && write_address == 8'd0) begin
      slot_mask[write_slot] <= write_cand_en == 8'd0 ? 8'h01 : write_cand_en;
      slot_tile_address[write_slot] <= write_enc_base + tile_index;
    end
  end

  assign read_mask = slot_mask[read_slot];
  assign read_tile_address = slot_tile_address[read_slot];

  // SRAM pair A, slot 0
  assign write_a = store & !write_slot;
  assign read_a = read_enable & !read_slot;
  assign address_a = write_a ? write_address : read_address;

  fbc_sram_256x64 u_sram_a_low (
    .clk        (clk),
    .enable     (write_a | read_a),
    .write      (write_a),
    .address    (address_a),
    .write_data (write_data[63:0]),
    .read_data  (data_a[63:0])
  );

  fbc_sram_256x64 u_sram_a_high (
    .clk        (clk),
    .enable     (write_a | read_a),
    .write      (write_a),
    .address    (address_a),
    .write_data (write_data[127:64]),
    .read_data  (data_a[127:64])
  );

  // SRAM pair B, slot 1
  assign write_b = store & write_slot;
  assign read_b = read_enable & read_slot;
  assign address_b = write_b ? write_address : read_address;

  fbc_sram_256x64 u_sram_b_low (
    .clk        (clk),
    .enable     (write_b | read_b),
    .write      (write_b),
    .address    (address_b),
    .write_data (write_data[63:0]),
    .read_data  (data_b[63:0])
  );

  fbc_sram_256x64 u_sram_b_high (
    .clk        (clk),
    .enable     (write_b | read_b),
    .write      (write_b),
    .address    (address_b),
    .write_data (write_data[127:64]),
    .read_data  (data_b[127:64])
  );

  // Read data select
  always_ff @(posedge clk) begin
    if (read_enable)
      data_slot <= read_slot;
  end

  assign read_data = data_slot ? data_b : data_a;

  // Single-ported macros
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(write_a && read_a));
      assert (!(write_b && read_b));
    end
  end
`endif

endmodule
