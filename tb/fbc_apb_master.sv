// APB master on pclk
`timescale 1ns / 1ps

module fbc_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // The register block may hold pready low until its synchronized reset has ended, which is
  // taken to be at most three pclk cycles after presetn rises, so four edges in all.
  localparam int RESET_EDGES = 4;

  int   edges = 0;
  int   edges_since_fall = 0;
  int   edges_since_rise = 0;
  logic sampled_pready = 1'b0;
  logic sampled_pslverr = 1'b0;
  logic [31:0] sampled_prdata = '0;
  int   snapshot_edge = 0;
  int   errors = 0;
  logic busy = 1'b0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("fail: APB, pclk edge %0d: %s", edges, message);
  endfunction

  // Sampled on the edge, read by the transfer at the following falling edge
  always_ff @(posedge pclk) begin
    edges <= edges + 1;
    edges_since_fall <= presetn ? 0 : edges_since_fall + 1;
    edges_since_rise <= presetn ? edges_since_rise + 1 : 0;
    sampled_pready <= pready;
    sampled_pslverr <= pslverr;
    sampled_prdata <= prdata;

    if (!presetn && edges_since_fall >= RESET_EDGES && pready !== 1'b0)
      fail("pready high while the APB domain is in reset");
    if (presetn && edges_since_rise >= RESET_EDGES && $isunknown(pready))
      fail("pready unknown");
  end

  // Signals change on the falling edge, so the register block sees them settled
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    // One transfer at a time when two test threads share the port
    while (busy)
      @(negedge pclk);
    busy = 1'b1;

    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;

    @(negedge pclk);
    penable = 1'b1;
    snapshot_edge = edges;

    forever begin
      @(negedge pclk);
      if (sampled_pready === 1'b1)
        break;
      if (edges_since_rise > RESET_EDGES)
        fail($sformatf("pready low in the access phase at %03h", address));
    end

    read_data = sampled_prdata;
    error = sampled_pslverr;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    busy = 1'b0;
  endtask

endmodule
