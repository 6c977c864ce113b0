// APB register file of the configuration, with the status snapshot as read-only registers.
// Transfers have no wait states, so prdata and pslverr are loaded from the address in the cycle
// before the access phase ends and pready only follows the reset. Writes land at the end of the
// access phase and never depend on the core.
module fbc_apb_slave (
  input  logic        pclk,
  input  logic        prst,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [1:0]  ctrl,
  output logic [7:0]  cand_en,
  output logic [21:0] enc_base,
  output logic [21:0] dec_base,
  output logic [21:0] enc_count,
  output logic [21:0] dec_count,
  output logic [1:0]  start_write,
  output logic [2:0]  status_clear_write,

  input  logic [4:0]  snapshot_status,
  input  logic [31:0] snapshot_enc_tiles,
  input  logic [31:0] snapshot_enc_codes,
  input  logic [31:0] snapshot_dec_tiles,
  input  logic [31:0] snapshot_frame_errors,
  input  logic [31:0] snapshot_bresp_errors,
  input  logic [31:0] snapshot_rresp_errors
);

  localparam logic [31:0] BLOCK_ID = 32'h4642_4331;

  logic        in_window;
  logic [3:0]  index;
  logic        mapped;
  logic        writable;
  logic        access_error;
  logic [31:0] read_value;
  logic        access_end;
  logic        write_enable;

  // Address decode
  assign in_window = (apb_paddr[11:6] == 6'd0) && (apb_paddr[1:0] == 2'd0);
  assign index = apb_paddr[5:2];
  assign mapped = in_window && (index <= 4'd14);
  assign writable = in_window && (index <= 4'd4 || (index >= 4'd12 && index <= 4'd14));
  assign access_error = apb_pwrite ? !writable : !mapped;

  always_comb begin
    read_value = 32'd0;
    if (in_window) begin
      case (index)
        4'd0: read_value = {30'd0, ctrl};
        4'd1: read_value = {24'd0, cand_en};
        4'd2: read_value = {enc_base, 10'd0};
        4'd3: read_value = {dec_base, 10'd0};
        4'd4: read_value = {27'd0, snapshot_status};
        4'd5: read_value = snapshot_enc_tiles;
        4'd6: read_value = snapshot_enc_codes;
        4'd7: read_value = snapshot_dec_tiles;
        4'd8: read_value = snapshot_frame_errors;
        4'd9: read_value = snapshot_bresp_errors;
        4'd10: read_value = snapshot_rresp_errors;
        4'd11: read_value = BLOCK_ID;
        4'd12: read_value = {10'd0, enc_count};
        4'd13: read_value = {10'd0, dec_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Response registers
  assign access_end = apb_psel && apb_penable && apb_pready;

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (apb_psel && !access_end) begin
        apb_prdata <= (apb_pwrite || access_error) ? 32'd0 : read_value;
        apb_pslverr <= access_error;
      end else begin
        apb_prdata <= 32'd0;
        apb_pslverr <= 1'b0;
      end
    end
  end

  // Configuration registers
  assign write_enable = access_end && apb_pwrite && writable;

  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl <= 2'd0;
      cand_en <= 8'hFF;
      enc_base <= 22'd0;
      dec_base <= 22'd0;
      enc_count <= 22'd0;
      dec_count <= 22'd0;
    end else if (write_enable) begin
      case (index)
        4'd0: ctrl <= apb_pwdata[1:0];
        4'd1: cand_en <= apb_pwdata[7:0];
        4'd2: enc_base <= apb_pwdata[31:10];
        4'd3: dec_base <= apb_pwdata[31:10];
        4'd12: enc_count <= apb_pwdata[21:0];
        4'd13: dec_count <= apb_pwdata[21:0];
        default: ;
      endcase
    end
  end

  // START is not stored here. Its bits become pending starts in the configuration pull.
  assign start_write = (write_enable && index == 4'd14) ? apb_pwdata[1:0] : 2'b00;

  // STATUS is not stored here either. A 1 in bits 2:0 becomes a pending clear in the configuration pull.
  assign status_clear_write = (write_enable && index == 4'd4) ? apb_pwdata[2:0] : 3'b000;

endmodule
