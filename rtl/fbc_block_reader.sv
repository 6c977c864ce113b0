// Block reader and broadcast launch.
// The reader walks the 64 blocks of a full slot and reads one block row every
// 4/LANES unstalled cycles. A read is issued only while stall_next is low, so
// the launch registers, which the registered stall holds from the next cycle
// on, always take the row in the cycle after its read. The row and its tag go
// out in two launch copies, one for each half of the strip.
module fbc_block_reader #(
  parameter int LANES = fbc_pkg::LANES
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     stall_next,
  input  logic                     stall_west,
  input  logic                     stall_east,

  input  logic                     read_available,
  output logic                     read_enable,
  output logic                     read_done,
  output logic [7:0]               read_address,
  input  logic [127:0]             read_data,
  input  logic [7:0]               read_mask,
  input  logic [21:0]              read_tile_address,

  output logic                     tile_start,
  output logic [21:0]              tile_address,

  output logic [127:0]             west_row,
  output logic [fbc_pkg::TAG_W-1:0] west_tag,
  output logic [127:0]             east_row,
  output logic [fbc_pkg::TAG_W-1:0] east_tag
);

  localparam int TAG_W = fbc_pkg::TAG_W;

  logic [7:0]       step_count;
  logic             phase;
  logic             last_phase;
  logic             step;
  logic [TAG_W-1:0] step_tag;
  logic [TAG_W-1:0] read_tag;
  logic             read_landed;

  // Step and read
  // step_count holds block (7:2) and row (1:0). With two lanes each row is
  // launched twice, and only its first phase reads the SRAM.
  assign last_phase = LANES == 4 ? 1'b1 : phase;
  assign step = read_available & !stall_next;
  assign read_enable = step & !phase;
  assign read_done = step & last_phase & (step_count == 8'd255);
  assign read_address = {step_count[7:5], step_count[1:0], step_count[4:2]};

  always_ff @(posedge clk) begin
    if (reset) begin
      step_count <= 8'd0;
      phase <= 1'b0;
    end else if (step) begin
      if (last_phase)
        step_count <= step_count + 8'd1;
      phase <= !last_phase;
    end
  end

  // Tile queue load
  assign tile_start = read_enable & (step_count == 8'd0);
  assign tile_address = read_tile_address;

  // Block tag
  always_comb begin
    step_tag = '0;
    step_tag[fbc_pkg::TAG_VALID] = 1'b1;
    step_tag[fbc_pkg::TAG_ROW_LSB +: 2] = step_count[1:0];
    step_tag[fbc_pkg::TAG_PHASE] = phase;
    step_tag[fbc_pkg::TAG_START] = step_count[7:2] == 6'd0;
    step_tag[fbc_pkg::TAG_MASK_LSB +: 8] = read_mask;
  end

  // Tag beside the SRAM access
  always_ff @(posedge clk) begin
    if (reset) begin
      read_tag <= '0;
      read_landed <= 1'b0;
    end else begin
      read_tag <= step ? step_tag : '0;
      read_landed <= read_enable;
    end
  end

  // Launch copies
  fbc_launch_register u_launch_west (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stall       (stall_west),
    .read_landed (read_landed),
    .read_data   (read_data),
    .read_tag    (read_tag),
    .row         (west_row),
    .tag         (west_tag)
  );

  fbc_launch_register u_launch_east (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stall       (stall_east),
    .read_landed (read_landed),
    .read_data   (read_data),
    .read_tag    (read_tag),
    .row         (east_row),
    .tag         (east_tag)
  );

endmodule
