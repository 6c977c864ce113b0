--- a/rtl/fbc_apb_slave.sv
+++ b/rtl/fbc_apb_slave.sv
@@ -22,6 +22,7 @@
   output logic [21:0] enc_count,
   output logic [21:0] dec_count,
   output logic [1:0]  start_write,
+  output logic [2:0]  status_clear_write,
 
   input  logic [4:0]  snapshot_status,
   input  logic [31:0] snapshot_enc_tiles,
@@ -47,7 +48,7 @@
   assign in_window = (apb_paddr[11:6] == 6'd0) && (apb_paddr[1:0] == 2'd0);
   assign index = apb_paddr[5:2];
   assign mapped = in_window && (index <= 4'd14);
-  assign writable = in_window && (index <= 4'd3 || (index >= 4'd12 && index <= 4'd14));
+  assign writable = in_window && (index <= 4'd4 || (index >= 4'd12 && index <= 4'd14));
   assign access_error = apb_pwrite ? !writable : !mapped;
 
   always_comb begin
@@ -120,4 +121,7 @@
   // START is not stored here. Its bits become pending starts in the configuration pull.
   assign start_write = (write_enable && index == 4'd14) ? apb_pwdata[1:0] : 2'b00;
 
+  // STATUS is not stored here either. A 1 in bits 2:0 becomes a pending clear in the configuration pull.
+  assign status_clear_write = (write_enable && index == 4'd4) ? apb_pwdata[2:0] : 3'b000;
+
 endmodule
--- a/rtl/fbc_config_pull.sv
+++ b/rtl/fbc_config_pull.sv
@@ -2,7 +2,8 @@
 // The core raises request, the APB side loads a held copy of its registers and raises acknowledge,
 // and the core captures the copy once it sees acknowledge, then drops request and starts over.
 // The held copy changes only when acknowledge rises, so it is stable whenever the core samples it.
-// A START write rides on the next copy as a pending start and gives a one-cycle pulse in the core.
+// A START write rides on the next copy as a pending start and gives a one-cycle pulse in the core,
+// and a STATUS write rides the same way as a pending clear of the error bits.
 module fbc_config_pull (
   input  logic        pclk,
   input  logic        prst,
@@ -13,6 +14,7 @@
   input  logic [21:0] enc_count,
   input  logic [21:0] dec_count,
   input  logic [1:0]  start_write,
+  input  logic [2:0]  status_clear_write,
 
   input  logic        clk,
   input  logic        rst,
@@ -24,7 +26,8 @@
   output logic [21:0] cfg_enc_count,
   output logic [21:0] cfg_dec_count,
   output logic        cfg_enc_start,
-  output logic        cfg_dec_start
+  output logic        cfg_dec_start,
+  output logic [2:0]  cfg_status_clear
 );
 
   logic        request;
@@ -34,6 +37,7 @@
   logic        copy_load;
   logic        capture;
   logic [1:0]  start_pending;
+  logic [2:0]  clear_pending;
   logic [1:0]  held_ctrl;
   logic [7:0]  held_cand_en;
   logic [21:0] held_enc_base;
@@ -41,6 +45,7 @@
   logic [21:0] held_enc_count;
   logic [21:0] held_dec_count;
   logic [1:0]  held_start;
+  logic [2:0]  held_clear;
 
   // APB side
   // The synchronizers are never reset, so that either side sees the true state of the other
@@ -73,6 +78,7 @@
       held_enc_count <= enc_count;
       held_dec_count <= dec_count;
       held_start <= start_pending;
+      held_clear <= clear_pending;
     end
   end
 
@@ -87,6 +93,15 @@
     end
   end
 
+  // Pending clears of STATUS bits 2:0, taken like the starts
+  always_ff @(posedge pclk) begin
+    if (prst) begin
+      clear_pending <= 3'b000;
+    end else begin
+      clear_pending <= (copy_load ? 3'b000 : clear_pending) | status_clear_write;
+    end
+  end
+
   // Core side
   fbc_sync u_acknowledge_sync (
     .clk(clk),
@@ -132,6 +147,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cfg_status_clear <= 3'b000;
+    end else begin
+      cfg_status_clear <= capture ? held_clear : 3'b000;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg_enc_base <= 22'd0;
--- a/rtl/fbc_event_counters.sv
+++ b/rtl/fbc_event_counters.sv
@@ -10,6 +10,7 @@
   input  logic        ev_frame_error,
   input  logic        ev_bresp_error,
   input  logic        ev_rresp_error,
+  input  logic [2:0]  status_clear,
   output logic [4:0]  status,
   output logic [31:0] enc_tiles,
   output logic [31:0] enc_codes,
@@ -65,13 +66,14 @@
   end
 
   // Sticky errors and frame state
+  // A clear and an error of one kind in the same cycle leave the bit set.
   always_ff @(posedge clk) begin
     if (rst) begin
       status <= 5'd0;
     end else begin
-      status[0] <= status[0] || frame_error_seen;
-      status[1] <= status[1] || bresp_error_seen;
-      status[2] <= status[2] || rresp_error_seen;
+      status[0] <= (status[0] && !status_clear[0]) || frame_error_seen;
+      status[1] <= (status[1] && !status_clear[1]) || bresp_error_seen;
+      status[2] <= (status[2] && !status_clear[2]) || rresp_error_seen;
       status[3] <= enc_open;
       status[4] <= dec_open;
     end
--- a/rtl/fbc_regs.sv
+++ b/rtl/fbc_regs.sv
@@ -43,6 +43,8 @@
   logic [21:0] enc_count;
   logic [21:0] dec_count;
   logic [1:0]  start_write;
+  logic [2:0]  status_clear_write;
+  logic [2:0]  status_clear;
 
   logic [4:0]  status;
   logic [31:0] enc_tiles;
@@ -78,6 +80,7 @@
     .enc_count(enc_count),
     .dec_count(dec_count),
     .start_write(start_write),
+    .status_clear_write(status_clear_write),
     .snapshot_status(snapshot_status),
     .snapshot_enc_tiles(snapshot_enc_tiles),
     .snapshot_enc_codes(snapshot_enc_codes),
@@ -97,6 +100,7 @@
     .enc_count(enc_count),
     .dec_count(dec_count),
     .start_write(start_write),
+    .status_clear_write(status_clear_write),
     .clk(clk),
     .rst(rst),
     .cfg_enc_en(cfg_enc_en),
@@ -107,7 +111,8 @@
     .cfg_enc_count(cfg_enc_count),
     .cfg_dec_count(cfg_dec_count),
     .cfg_enc_start(cfg_enc_start),
-    .cfg_dec_start(cfg_dec_start)
+    .cfg_dec_start(cfg_dec_start),
+    .cfg_status_clear(status_clear)
   );
 
   fbc_event_counters u_event_counters (
@@ -121,6 +126,7 @@
     .ev_frame_error(ev_frame_error),
     .ev_bresp_error(ev_bresp_error),
     .ev_rresp_error(ev_rresp_error),
+    .status_clear(status_clear),
     .status(status),
     .enc_tiles(enc_tiles),
     .enc_codes(enc_codes),
