// Broadcast launch register for one half of the strip
module fbc_launch_register (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      stall,
  input  logic                      read_landed,
  input  logic [127:0]              read_data,
  input  logic [fbc_pkg::TAG_W-1:0] read_tag,
  output logic [127:0]              row,
  output logic [fbc_pkg::TAG_W-1:0] tag
);

  logic tag_clock;
  logic row_clock;

  fbc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (!stall | reset),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (reset)
      tag <= '0;
    else
      tag <= read_tag;
  end

  // The row loads only in the cycle after a read, because the SRAM output is
  // unknown after a cycle without one. A read is issued only when no stall
  // follows, so this gate needs no stall term.
  fbc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_landed),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row <= read_data;
  end

endmodule
