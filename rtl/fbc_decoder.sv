// Decoder: reads codes over AXI4, rebuilds their blocks into a double-buffered tile store and streams
// each finished tile to the sampler. The read master keeps the code FIFO from overflowing, the block
// decoder writes one row a cycle into the slot that the sampler has released, and the sampler side
// reads the other slot.
module fbc_decoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_dec_en,
  input  logic [21:0]  cfg_dec_base,
  input  logic [21:0]  cfg_dec_count,
  input  logic         cfg_dec_start,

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

  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [127:0] smp_data,
  output logic         smp_last,

  output logic         dec_open,
  output logic         ev_dec_tile,
  output logic         ev_rresp_error
);

  // Sixteen codes cover an R latency of about 40 cycles at one code every four cycles.
  localparam int CODE_DEPTH = 16;

  logic         code_valid;
  logic [114:0] code_data;
  logic         code_pop;
  logic         code_available;
  logic [114:0] code_head;

  logic [1:0]   slot_full;
  logic         fill_done;
  logic         fill_slot;
  logic         row_valid;
  logic         row_slot;
  logic [7:0]   row_address;
  logic [127:0] row_data;

  logic         read_valid;
  logic         read_slot;
  logic [7:0]   read_address;
  logic [127:0] read_data;
  logic         drain_done;
  logic         drain_slot;

  fbc_axi_reader #(
    .CODE_DEPTH(CODE_DEPTH)
  ) u_axi_reader (
    .clk(clk),
    .rst(rst),
    .cfg_dec_en(cfg_dec_en),
    .cfg_dec_base(cfg_dec_base),
    .cfg_dec_count(cfg_dec_count),
    .dec_start(cfg_dec_start),
    .dec_open(dec_open),
    .dec_axi_arid(dec_axi_arid),
    .dec_axi_araddr(dec_axi_araddr),
    .dec_axi_arlen(dec_axi_arlen),
    .dec_axi_arsize(dec_axi_arsize),
    .dec_axi_arburst(dec_axi_arburst),
    .dec_axi_arvalid(dec_axi_arvalid),
    .dec_axi_arready(dec_axi_arready),
    .dec_axi_rid(dec_axi_rid),
    .dec_axi_rdata(dec_axi_rdata),
    .dec_axi_rresp(dec_axi_rresp),
    .dec_axi_rlast(dec_axi_rlast),
    .dec_axi_rvalid(dec_axi_rvalid),
    .dec_axi_rready(dec_axi_rready),
    .code_valid(code_valid),
    .code_data(code_data),
    .code_pop(code_pop),
    .ev_rresp_error(ev_rresp_error)
  );

  fbc_dec_code_fifo #(
    .DEPTH(CODE_DEPTH)
  ) u_code_fifo (
    .clk(clk),
    .rst(rst),
    .push(code_valid),
    .push_data(code_data),
    .pop(code_pop),
    .not_empty(code_available),
    .head(code_head)
  );

  fbc_block_decoder u_block_decoder (
    .clk(clk),
    .rst(rst),
    .code_available(code_available),
    .code(code_head),
    .code_pop(code_pop),
    .slot_full(slot_full),
    .fill_done(fill_done),
    .fill_slot(fill_slot),
    .row_valid(row_valid),
    .row_slot(row_slot),
    .row_address(row_address),
    .row_data(row_data)
  );

  fbc_dec_buffer u_buffer (
    .clk(clk),
    .rst(rst),
    .write_valid(row_valid),
    .write_slot(row_slot),
    .write_address(row_address),
    .write_data(row_data),
    .fill_done(fill_done),
    .fill_slot(fill_slot),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_address(read_address),
    .read_data(read_data),
    .drain_done(drain_done),
    .drain_slot(drain_slot),
    .slot_full(slot_full)
  );

  fbc_sample_out u_sample_out (
    .clk(clk),
    .rst(rst),
    .slot_full(slot_full),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_address(read_address),
    .read_data(read_data),
    .drain_done(drain_done),
    .drain_slot(drain_slot),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_last(smp_last),
    .ev_dec_tile(ev_dec_tile)
  );

endmodule
