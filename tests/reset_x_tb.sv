// Four-state check of the control outputs through both resets
`timescale 1ns / 100fs

module reset_x_tb;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  always #0.4715 clk = !clk;
  always #2.5 pclk = !pclk;

  // idle inputs
  logic         pix_valid = 1'b0;
  logic [127:0] pix_data = '0;
  logic         pix_last = 1'b0;
  logic         smp_ready = 1'b0;
  logic         enc_axi_awready = 1'b0;
  logic         enc_axi_wready = 1'b0;
  logic [3:0]   enc_axi_bid = '0;
  logic [1:0]   enc_axi_bresp = '0;
  logic         enc_axi_bvalid = 1'b0;
  logic         dec_axi_arready = 1'b0;
  logic [3:0]   dec_axi_rid = '0;
  logic [127:0] dec_axi_rdata = '0;
  logic [1:0]   dec_axi_rresp = '0;
  logic         dec_axi_rlast = 1'b0;
  logic         dec_axi_rvalid = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  // outputs
  wire          pix_ready;
  wire          smp_valid;
  wire [127:0]  smp_data;
  wire          smp_last;
  wire [3:0]    enc_axi_awid;
  wire [31:0]   enc_axi_awaddr;
  wire [7:0]    enc_axi_awlen;
  wire [2:0]    enc_axi_awsize;
  wire [1:0]    enc_axi_awburst;
  wire          enc_axi_awvalid;
  wire [127:0]  enc_axi_wdata;
  wire [15:0]   enc_axi_wstrb;
  wire          enc_axi_wlast;
  wire          enc_axi_wvalid;
  wire          enc_axi_bready;
  wire [3:0]    dec_axi_arid;
  wire [31:0]   dec_axi_araddr;
  wire [7:0]    dec_axi_arlen;
  wire [2:0]    dec_axi_arsize;
  wire [1:0]    dec_axi_arburst;
  wire          dec_axi_arvalid;
  wire          dec_axi_rready;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [15:0]   scan_out;

  fbc_top dut (.*);

  int core_cycles = 0;
  int apb_cycles = 0;
  int checked = 0;
  int unknown = 0;

  task automatic check(input string name, input logic value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      $display("RESETX unknown %s at %0.3f ns", name, $realtime);
    end
  endtask

  // A reset acts by the second edge of its clock at the latest, so sampling from the fourth leaves margin.
  always @(posedge clk) core_cycles++;
  always @(posedge pclk) apb_cycles++;

  always @(negedge clk) begin
    if (core_cycles >= 4) begin
      check("pix_ready", pix_ready);
      check("smp_valid", smp_valid);
      check("smp_last", smp_last);
      check("enc_axi_awvalid", enc_axi_awvalid);
      check("enc_axi_wvalid", enc_axi_wvalid);
      check("enc_axi_wlast", enc_axi_wlast);
      check("enc_axi_bready", enc_axi_bready);
      check("dec_axi_arvalid", dec_axi_arvalid);
      check("dec_axi_rready", dec_axi_rready);
    end
  end

  always @(negedge pclk) begin
    if (apb_cycles >= 4) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
    end
  end

  // sequence
  initial begin
    repeat (12) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (300) @(posedge clk);
    @(posedge pclk);
    #1;
    $display("RESETX checked %0d samples, %0d unknown", checked, unknown);
    $finish;
  end

endmodule
