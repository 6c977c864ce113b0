// Four-phase pull of the configuration from the APB registers into the core domain.
// The core raises request, the APB side loads a held copy of its registers and raises acknowledge,
// and the core captures the copy once it sees acknowledge, then drops request and starts over.
// The held copy changes only when acknowledge rises, so it is stable whenever the core samples it.
// A START write rides on the next copy as a pending start and gives a one-cycle pulse in the core,
// and a STATUS write rides the same way as a pending clear of the error bits.
module fbc_config_pull (
  input  logic        pclk,
  input  logic        prst,
  input  logic [1:0]  ctrl,
  input  logic [7:0]  cand_en,
  input  logic [21:0] enc_base,
  input  logic [21:0] dec_base,
  input  logic [21:0] enc_count,
  input  logic [21:0] dec_count,
  input  logic [1:0]  start_write,
  input  logic [2:0]  status_clear_write,

  input  logic        clk,
  input  logic        rst,
  output logic        cfg_enc_en,
  output logic        cfg_dec_en,
  output logic [7:0]  cfg_cand_en,
  output logic [21:0] cfg_enc_base,
  output logic [21:0] cfg_dec_base,
  output logic [21:0] cfg_enc_count,
  output logic [21:0] cfg_dec_count,
  output logic        cfg_enc_start,
  output logic        cfg_dec_start,
  output logic [2:0]  cfg_status_clear
);

  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        copy_load;
  logic        capture;
  logic [1:0]  start_pending;
  logic [2:0]  clear_pending;
  logic [1:0]  held_ctrl;
  logic [7:0]  held_cand_en;
  logic [21:0] held_enc_base;
  logic [21:0] held_dec_base;
  logic [21:0] held_enc_count;
  logic [21:0] held_dec_count;
  logic [1:0]  held_start;
  logic [2:0]  held_clear;

  // APB side
  // The synchronizers are never reset, so that either side sees the true state of the other
  // after its own reset and the handshake restarts from idle.
  fbc_sync u_request_sync (
    .clk(pclk),
    .rst(1'b0),
    .async_in(request),
    .sync_out(request_seen)
  );

  assign copy_load = !prst && request_seen && !acknowledge;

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
    if (copy_load) begin
      held_ctrl <= ctrl;
      held_cand_en <= cand_en;
      held_enc_base <= enc_base;
      held_dec_base <= dec_base;
      held_enc_count <= enc_count;
      held_dec_count <= dec_count;
      held_start <= start_pending;
      held_clear <= clear_pending;
    end
  end

  // Pending starts
  // A START write in the cycle of a copy load stays pending for the next copy, because that copy
  // was taken from the registers as they stood before the write.
  always_ff @(posedge pclk) begin
    if (prst) begin
      start_pending <= 2'b00;
    end else begin
      start_pending <= (copy_load ? 2'b00 : start_pending) | start_write;
    end
  end

  // Pending clears of STATUS bits 2:0, taken like the starts
  always_ff @(posedge pclk) begin
    if (prst) begin
      clear_pending <= 3'b000;
    end else begin
      clear_pending <= (copy_load ? 3'b000 : clear_pending) | status_clear_write;
    end
  end

  // Core side
  fbc_sync u_acknowledge_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  assign capture = request && acknowledge_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_seen) begin
      request <= 1'b1;
    end else if (capture) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enc_en <= 1'b0;
      cfg_dec_en <= 1'b0;
      cfg_cand_en <= 8'hFF;
    end else if (capture) begin
      cfg_enc_en <= held_ctrl[0];
      cfg_dec_en <= held_ctrl[1];
      cfg_cand_en <= held_cand_en;
    end
  end

  // Frame starts
  // A side takes its base and count only from a copy that starts it, so the pulse rises together
  // with the values that were written before its START.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enc_start <= 1'b0;
      cfg_dec_start <= 1'b0;
    end else begin
      cfg_enc_start <= capture && held_start[0];
      cfg_dec_start <= capture && held_start[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_status_clear <= 3'b000;
    end else begin
      cfg_status_clear <= capture ? held_clear : 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enc_base <= 22'd0;
      cfg_enc_count <= 22'd0;
    end else if (capture && held_start[0]) begin
      cfg_enc_base <= held_enc_base;
      cfg_enc_count <= held_enc_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_dec_base <= 22'd0;
      cfg_dec_count <= 22'd0;
    end else if (capture && held_start[1]) begin
      cfg_dec_base <= held_dec_base;
      cfg_dec_count <= held_dec_count;
    end
  end

endmodule
