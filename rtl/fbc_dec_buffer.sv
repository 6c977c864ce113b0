// Decoded-tile buffer: two tile slots, each a pair of 256x64 SRAMs, with a full flag per slot.
// The block decoder writes a slot only while its flag is clear and the sampler reads it only while the flag
// is set, so a slot is never written and read in the same cycle. The flag is set as the last row enters the
// write register and cleared as the last read is issued.
module fbc_dec_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         write_valid,
  input  logic         write_slot,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         fill_done,
  input  logic         fill_slot,

  input  logic         read_valid,
  input  logic         read_slot,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  input  logic         drain_done,
  input  logic         drain_slot,

  output logic [1:0]   slot_full
);

  logic [1:0]  enable;
  logic [1:0]  write;
  logic [7:0]  address [2];
  logic [63:0] low_data [2];
  logic [63:0] high_data [2];
  logic        landing_slot;

  // Slot pairs
  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign write[s] = write_valid && (write_slot == 1'(s));
    assign enable[s] = write[s] || (read_valid && (read_slot == 1'(s)));
    assign address[s] = write[s] ? write_address : read_address;

    fbc_sram_256x64 u_low (
      .clk(clk),
      .enable(enable[s]),
      .write(write[s]),
      .address(address[s]),
      .write_data(write_data[63:0]),
      .read_data(low_data[s])
    );

    fbc_sram_256x64 u_high (
      .clk(clk),
      .enable(enable[s]),
      .write(write[s]),
      .address(address[s]),
      .write_data(write_data[127:64]),
      .read_data(high_data[s])
    );
  end

  // Read data select
  always_ff @(posedge clk) begin
    if (read_valid) begin
      landing_slot <= read_slot;
    end
  end

  assign read_data = landing_slot ? {high_data[1], low_data[1]} : {high_data[0], low_data[0]};

  // Full flags
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (fill_done && (fill_slot == 1'(s))) begin
          slot_full[s] <= 1'b1;
        end else if (drain_done && (drain_slot == 1'(s))) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

endmodule
