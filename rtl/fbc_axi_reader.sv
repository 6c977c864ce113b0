// AXI4 read master of the decoder. It requests the tiles of a decoder frame as four-beat bursts in order
// while decoding is enabled, and only when the code FIFO has room for the whole burst, counting the codes
// already requested and not yet popped. A start takes effect at the next tile boundary of the requests.
// R beats are registered at the pins and go straight into the FIFO, so rready only follows the reset.
module fbc_axi_reader #(
  parameter int CODE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_dec_en,
  input  logic [21:0]  cfg_dec_base,
  input  logic [21:0]  cfg_dec_count,
  input  logic         dec_start,
  output logic         dec_open,

  output logic [3:0]   dec_axi_arid,
  output logic [31:0]  dec_axi_araddr,
  output logic [7:0]   dec_axi_arlen,
  output logic [2:0]   dec_axi_arsize,
  output logic [1:0]   dec_axi_arburst,
  output logic         dec_axi_arvalid,
  input  logic         dec_axi_arready,

  input  logic [3:0]   dec_axi_rid,
  input  logic [127:0] dec_axi_rdata,
  input  logic [1:0]   dec_axi_rresp,
  input  logic         dec_axi_rlast,
  input  logic         dec_axi_rvalid,
  output logic         dec_axi_rready,

  output logic         code_valid,
  output logic [114:0] code_data,
  input  logic         code_pop,
  output logic         ev_rresp_error
);

  localparam int COUNT_W = $clog2(CODE_DEPTH + 1);
  localparam logic [COUNT_W-1:0] ROOM_LIMIT = COUNT_W'(CODE_DEPTH - 4);

  logic [COUNT_W-1:0] reserved;
  logic               load;
  logic [3:0]         burst;
  logic [21:0]        tile;
  logic [21:0]        tile_address;
  logic [3:0]         burst_address;

  logic               start_waiting;
  logic               apply;
  logic               frame_open;
  logic               frame_last;
  logic               tile_allowed;
  logic [21:0]        tiles_left;

  // Burst requests
  // A request is loaded only while none is waiting, so arready clears arvalid and reaches no counter
  // or adder. A burst every other cycle is still four times what full rate needs.
  assign tile_allowed = (burst != 4'd0) || (frame_open && !start_waiting && !dec_start);
  assign load = !dec_axi_arvalid && cfg_dec_en && (reserved <= ROOM_LIMIT) && tile_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_axi_arvalid <= 1'b0;
    end else if (load) begin
      dec_axi_arvalid <= 1'b1;
    end else if (dec_axi_arready) begin
      dec_axi_arvalid <= 1'b0;
    end
  end

  // Addresses
  // cfg_dec_base changes only with a decoder start, and no tile begins between the start pulse and its
  // apply, so a tile's first burst always sees the base of its own frame.
  always_ff @(posedge clk) begin
    if (load) begin
      if (burst == 4'd0) begin
        tile_address <= cfg_dec_base + tile;
      end
      burst_address <= burst;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst <= 4'd0;
    end else if (load) begin
      burst <= burst + 4'd1;
    end
  end

  // Decoder frame
  // A start waits for the tile in progress to be requested in full.
  assign apply = start_waiting && (burst == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_waiting <= 1'b0;
      frame_open <= 1'b0;
      frame_last <= 1'b0;
      tiles_left <= 22'd0;
      tile <= 22'd0;
    end else begin
      start_waiting <= (start_waiting || dec_start) && !apply;
      if (apply) begin
        frame_open <= cfg_dec_count != 22'd0;
        frame_last <= cfg_dec_count == 22'd1;
        tiles_left <= cfg_dec_count;
        tile <= 22'd0;
      end else if (load && burst == 4'd15) begin
        frame_open <= !frame_last;
        frame_last <= tiles_left == 22'd2;
        tiles_left <= tiles_left - 22'd1;
        tile <= tile + 22'd1;
      end
    end
  end

  assign dec_open = frame_open || start_waiting;

  assign dec_axi_arid = 4'd0;
  assign dec_axi_araddr = {tile_address, burst_address, 6'd0};
  assign dec_axi_arlen = 8'd3;
  assign dec_axi_arsize = 3'd4;
  assign dec_axi_arburst = 2'd1;

  // FIFO room, counting codes requested and not yet popped
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (load ? COUNT_W'(4) : COUNT_W'(0)) - (code_pop ? COUNT_W'(1) : COUNT_W'(0));
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_axi_rready <= 1'b0;
      code_valid <= 1'b0;
      ev_rresp_error <= 1'b0;
    end else begin
      dec_axi_rready <= 1'b1;
      code_valid <= dec_axi_rvalid && dec_axi_rready;
      ev_rresp_error <= dec_axi_rvalid && dec_axi_rready && (dec_axi_rresp != 2'b00);
    end
  end

  // Bits above 114 are zero in every code and are not kept.
  always_ff @(posedge clk) begin
    code_data <= dec_axi_rdata[114:0];
  end

endmodule
