// Four-phase push of the status and counters from the core into a snapshot on the APB side.
// The core loads a held copy of its counters as it raises request, the APB side copies it into the
// snapshot and raises acknowledge, and the core drops request once it sees acknowledge. The held copy
// is loaded only while both handshake signals are low, so it is stable whenever the APB side samples it.
// A core reset never cuts a handshake short: the APB side may already have seen request, so the core
// waits for acknowledge as usual and only holds off the next load. The handshake restarts from idle
// on an APB reset, which the core side sees through a synchronizer.
module fbc_status_push (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  status,
  input  logic [31:0] enc_tiles,
  input  logic [31:0] enc_codes,
  input  logic [31:0] dec_tiles,
  input  logic [31:0] frame_errors,
  input  logic [31:0] bresp_errors,
  input  logic [31:0] rresp_errors,

  input  logic        pclk,
  input  logic        prst,
  output logic [4:0]  snapshot_status,
  output logic [31:0] snapshot_enc_tiles,
  output logic [31:0] snapshot_enc_codes,
  output logic [31:0] snapshot_dec_tiles,
  output logic [31:0] snapshot_frame_errors,
  output logic [31:0] snapshot_bresp_errors,
  output logic [31:0] snapshot_rresp_errors
);

  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        apb_reset_seen;
  logic        load;
  logic [4:0]  held_status;
  logic [31:0] held_enc_tiles;
  logic [31:0] held_enc_codes;
  logic [31:0] held_dec_tiles;
  logic [31:0] held_frame_errors;
  logic [31:0] held_bresp_errors;
  logic [31:0] held_rresp_errors;

  // Core side
  // The synchronizers are never reset, so that either side sees the true state of the other
  // after a reset.
  fbc_sync u_acknowledge_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  fbc_sync u_apb_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(prst),
    .sync_out(apb_reset_seen)
  );

  assign load = !rst && !apb_reset_seen && !request && !acknowledge_seen;

  // An APB reset lasts at least three pclk cycles, and this side drops request within three clk cycles
  // of its start, so the APB side's request synchronizer is empty again before it leaves reset.
  always_ff @(posedge clk) begin
    if (apb_reset_seen) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_status <= status;
      held_enc_tiles <= enc_tiles;
      held_enc_codes <= enc_codes;
      held_dec_tiles <= dec_tiles;
      held_frame_errors <= frame_errors;
      held_bresp_errors <= bresp_errors;
      held_rresp_errors <= rresp_errors;
    end
  end

  // APB side
  fbc_sync u_request_sync (
    .clk(pclk),
    .rst(1'b0),
    .async_in(request),
    .sync_out(request_seen)
  );

  always_ff @(posedge pclk) begin
    if (prst) begin
      acknowledge <= 1'b0;
    end else if (request_seen && !acknowledge) begin
      acknowledge <= 1'b1;
    end else if (!request_seen && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      snapshot_status <= 5'd0;
      snapshot_enc_tiles <= 32'd0;
      snapshot_enc_codes <= 32'd0;
      snapshot_dec_tiles <= 32'd0;
      snapshot_frame_errors <= 32'd0;
      snapshot_bresp_errors <= 32'd0;
      snapshot_rresp_errors <= 32'd0;
    end else if (request_seen && !acknowledge) begin
      snapshot_status <= held_status;
      snapshot_enc_tiles <= held_enc_tiles;
      snapshot_enc_codes <= held_enc_codes;
      snapshot_dec_tiles <= held_dec_tiles;
      snapshot_frame_errors <= held_frame_errors;
      snapshot_bresp_errors <= held_bresp_errors;
      snapshot_rresp_errors <= held_rresp_errors;
    end
  end

  // The held copy changes only while request is low, so the APB side must never copy it then. The
  // check starts with the first APB reset, since a simulation from random flop states copies at random
  // before it.
`ifndef SYNTHESIS
  logic apb_reset_taken = 1'b0;

  always @(posedge pclk) begin
    if (prst) begin
      apb_reset_taken <= 1'b1;
    end
    if (apb_reset_taken && !prst && request_seen && !acknowledge) begin
      assert (request);
    end
  end
`endif

endmodule
