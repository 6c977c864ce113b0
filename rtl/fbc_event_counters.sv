// Event counters, sticky error bits and frame state of the core domain
module fbc_event_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        enc_open,
  input  logic        dec_open,
  input  logic        ev_enc_tile,
  input  logic        ev_enc_code,
  input  logic        ev_dec_tile,
  input  logic        ev_frame_error,
  input  logic        ev_bresp_error,
  input  logic        ev_rresp_error,
  input  logic [2:0]  status_clear,
  output logic [4:0]  status,
  output logic [31:0] enc_tiles,
  output logic [31:0] enc_codes,
  output logic [31:0] dec_tiles,
  output logic [31:0] frame_errors,
  output logic [31:0] bresp_errors,
  output logic [31:0] rresp_errors
);

  logic enc_tile_seen;
  logic enc_code_seen;
  logic dec_tile_seen;
  logic frame_error_seen;
  logic bresp_error_seen;
  logic rresp_error_seen;

  // Event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enc_tile_seen <= 1'b0;
      enc_code_seen <= 1'b0;
      dec_tile_seen <= 1'b0;
      frame_error_seen <= 1'b0;
      bresp_error_seen <= 1'b0;
      rresp_error_seen <= 1'b0;
    end else begin
      enc_tile_seen <= ev_enc_tile;
      enc_code_seen <= ev_enc_code;
      dec_tile_seen <= ev_dec_tile;
      frame_error_seen <= ev_frame_error;
      bresp_error_seen <= ev_bresp_error;
      rresp_error_seen <= ev_rresp_error;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      enc_tiles <= 32'd0;
      enc_codes <= 32'd0;
      dec_tiles <= 32'd0;
      frame_errors <= 32'd0;
      bresp_errors <= 32'd0;
      rresp_errors <= 32'd0;
    end else begin
      enc_tiles <= enc_tiles + {31'd0, enc_tile_seen};
      enc_codes <= enc_codes + {31'd0, enc_code_seen};
      dec_tiles <= dec_tiles + {31'd0, dec_tile_seen};
      frame_errors <= frame_errors + {31'd0, frame_error_seen};
      bresp_errors <= bresp_errors + {31'd0, bresp_error_seen};
      rresp_errors <= rresp_errors + {31'd0, rresp_error_seen};
    end
  end

  // Sticky errors and frame state
  // A clear and an error of one kind in the same cycle leave the bit set.
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 5'd0;
    end else begin
      status[0] <= (status[0] && !status_clear[0]) || frame_error_seen;
      status[1] <= (status[1] && !status_clear[1]) || bresp_error_seen;
      status[2] <= (status[2] && !status_clear[2]) || rresp_error_seen;
      status[3] <= enc_open;
      status[4] <= dec_open;
    end
  end

endmodule
