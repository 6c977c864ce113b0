// Sampler port: streams each full slot of the decoded-tile buffer in raster order, one SRAM read a beat.
// Read data land two edges after the read is issued, into the output register or a two-entry skid, and a
// read is issued only while the three entries have room for every read still in flight. With smp_ready held
// high a read is issued every cycle, so a tile leaves in 256 consecutive cycles.
module fbc_sample_out (
  input  logic         clk,
  input  logic         rst,

  input  logic [1:0]   slot_full,
  output logic         read_valid,
  output logic         read_slot,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,
  output logic         drain_done,
  output logic         drain_slot,

  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [127:0] smp_data,
  output logic         smp_last,
  output logic         ev_dec_tile
);

  logic [7:0]   beat;
  logic         slot;
  logic [1:0]   credits_used;
  logic         pop;
  logic         issue;
  logic         read_last;
  logic         landing_valid;
  logic         landing_last;
  logic         output_take;
  logic         skid_remove;
  logic         skid_append;
  logic [1:0]   skid_count;
  logic [127:0] skid_data [2];
  logic         skid_last [2];

  // Read issue
  // smp_ready frees a credit in the same cycle, so that three entries are enough for a read every cycle.
  assign pop = smp_valid && smp_ready;
  assign issue = slot_full[slot] && ((credits_used != 2'd3) || pop);
  assign drain_done = issue && (beat == 8'd255);
  assign drain_slot = slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 8'd0;
      slot <= 1'b0;
      credits_used <= 2'd0;
    end else begin
      if (issue) begin
        beat <= beat + 8'd1;
      end
      if (drain_done) begin
        slot <= !slot;
      end
      credits_used <= credits_used + 2'(issue) - 2'(pop);
    end
  end

  // Reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      landing_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      landing_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_slot <= slot;
      read_address <= beat;
      read_last <= beat == 8'd255;
    end
    landing_last <= read_last;
  end

  // Output register and skid
  assign output_take = !smp_valid || smp_ready;
  assign skid_remove = output_take && (skid_count != 2'd0);
  assign skid_append = landing_valid && !(output_take && (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
    end else if (output_take) begin
      smp_valid <= (skid_count != 2'd0) || landing_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_last <= 1'b0;
    end else if (skid_remove) begin
      smp_last <= skid_last[0];
    end else if (output_take && landing_valid) begin
      smp_last <= landing_last;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_remove) begin
      smp_data <= skid_data[0];
    end else if (output_take && landing_valid) begin
      smp_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count - 2'(skid_remove) + 2'(skid_append);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_remove && (skid_count == 2'd2)) begin
      skid_data[0] <= skid_data[1];
      skid_last[0] <= skid_last[1];
    end else if (skid_append && (skid_count == 2'(skid_remove))) begin
      skid_data[0] <= read_data;
      skid_last[0] <= landing_last;
    end
    if (skid_append && (skid_count == 2'd1 + 2'(skid_remove))) begin
      skid_data[1] <= read_data;
      skid_last[1] <= landing_last;
    end
  end

  // Tile event
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_dec_tile <= 1'b0;
    end else begin
      ev_dec_tile <= pop && smp_last;
    end
  end

endmodule
