diff --git a/tb/fbc_axi_read_slave.sv b/tb/fbc_axi_read_slave.sv
index 298a52f..7cb074a 100644
--- a/tb/fbc_axi_read_slave.sv
+++ b/tb/fbc_axi_read_slave.sv
@@ -43,6 +43,9 @@ module fbc_axi_read_slave
   int          r_gap_percent = 0;
   int          r_error_beat [4] = '{-1, -1, -1, -1};
   logic [1:0]  r_error_resp [4] = '{2'b10, 2'b10, 2'b10, 2'b10};
+  int          r_error_percent = 0;
+  int          r_error_next = 0;
+  logic        r_hold = 1'b0;
   logic [31:0] random_state = 32'h1;
 
   // Starts written by the test. Until start_deadline, tiles of the old frame may still begin.
@@ -190,7 +193,7 @@ module fbc_axi_read_slave
       if (rvalid && rready)
         next_r = r_count + 1;
       if (!rvalid || rready) begin
-        if (r_due.size() > 0 && r_due[0] <= int'(cycle) && !chance(random_state, r_gap_percent)) begin
+        if (r_due.size() > 0 && r_due[0] <= int'(cycle) && !r_hold && !chance(random_state, r_gap_percent)) begin
           rvalid <= 1'b1;
           rdata <= beat_code(next_r);
           rlast <= next_r % 4 == 3;
@@ -200,6 +203,14 @@ module fbc_axi_read_slave
               rresp <= r_error_resp[e];
               r_errors_sent <= r_errors_sent + 1;
             end
+
+          // Errors asked for by the test, the next ones or a share of all
+          if (r_error_next > 0 || (r_error_percent > 0 && chance(random_state, r_error_percent))) begin
+            rresp <= 2'b10;
+            r_errors_sent <= r_errors_sent + 1;
+            if (r_error_next > 0)
+              r_error_next <= r_error_next - 1;
+          end
           if (next_r % 4 == 3)
             void'(r_due.pop_front());
         end else begin
diff --git a/tb/fbc_axi_write_slave.sv b/tb/fbc_axi_write_slave.sv
index 36c561c..2f16c40 100644
--- a/tb/fbc_axi_write_slave.sv
+++ b/tb/fbc_axi_write_slave.sv
@@ -67,6 +67,9 @@ module fbc_axi_write_slave
   int          b_hold_max = 0;
   int          b_error_burst [4] = '{-1, -1, -1, -1};
   logic [1:0]  b_error_resp [4] = '{2'b10, 2'b10, 2'b10, 2'b10};
+  int          b_error_percent = 0;
+  int          b_error_next = 0;
+  logic        b_hold = 1'b0;
   logic [31:0] random_state = 32'h1;
 
   // Progress
@@ -199,7 +202,7 @@ module fbc_axi_write_slave
       if (bvalid && bready)
         next_b = b_count + 1;
       if (!bvalid || bready) begin
-        if (b_due.size() > 0 && b_due[0] <= int'(cycle)) begin
+        if (b_due.size() > 0 && b_due[0] <= int'(cycle) && !b_hold) begin
           void'(b_due.pop_front());
           bvalid <= 1'b1;
           bresp <= 2'b00;
@@ -208,6 +211,14 @@ module fbc_axi_write_slave
               bresp <= b_error_resp[e];
               b_errors_sent <= b_errors_sent + 1;
             end
+
+          // Errors asked for by the test, the next ones or a share of all
+          if (b_error_next > 0 || (b_error_percent > 0 && chance(random_state, b_error_percent))) begin
+            bresp <= 2'b10;
+            b_errors_sent <= b_errors_sent + 1;
+            if (b_error_next > 0)
+              b_error_next <= b_error_next - 1;
+          end
         end else begin
           bvalid <= 1'b0;
         end
diff --git a/tb/fbc_pixel_source.sv b/tb/fbc_pixel_source.sv
index 24e19ec..f6a69cd 100644
--- a/tb/fbc_pixel_source.sv
+++ b/tb/fbc_pixel_source.sv
@@ -56,10 +56,21 @@ module fbc_pixel_source
       FRAME_EARLY_LAST:   return tile_cut[index] + 1;
       FRAME_MISSING_LAST: return 256 + tile_cut[index];
       FRAME_ABANDONED:    return tile_cut[index];
+      FRAME_LAST_RUN:     return tile_cut[index];
       default:            return 256;
     endcase
   endfunction
 
+  // Beats that the port must count as framing errors
+  function automatic logic framing_error(int index, int position);
+    case (tile_framing[index])
+      FRAME_EARLY_LAST:   return position == tile_cut[index];
+      FRAME_MISSING_LAST: return position == 255;
+      FRAME_LAST_RUN:     return 1'b1;
+      default:            return 1'b0;
+    endcase
+  endfunction
+
   function automatic logic [127:0] random_beat();
     return {next_random(random_state), next_random(random_state), next_random(random_state),
             next_random(random_state)};
@@ -72,6 +83,8 @@ module fbc_pixel_source
   endfunction
 
   function automatic logic beat_last(int index, int position);
+    if (tile_framing[index] == FRAME_LAST_RUN)
+      return 1'b1;
     return tile_framing[index] != FRAME_ABANDONED && position == tile_length(index) - 1;
   endfunction
 
diff --git a/tb/fbc_tb.sv b/tb/fbc_tb.sv
index 9931e66..d68eea9 100644
--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -431,6 +431,7 @@ module fbc_tb;
       REG_DEC_BASE:  dec_base_written = data & 32'hFFFF_FC00;
       REG_ENC_COUNT: enc_count_written = int'(data & COUNT_MASK);
       REG_DEC_COUNT: dec_count_written = int'(data & COUNT_MASK);
+      REG_STATUS:    note_clear(data, apb.snapshot_edge + 1);
       default: ;
     endcase
   endtask
@@ -497,6 +498,203 @@ module fbc_tb;
     apb_check(REG_RRESP_ERRORS, rresp_errors, "RRESP_ERRORS");
   endtask
 
+  // Error events at the ports and STATUS clears, in pclk edges (apb.edges). A write ends at the
+  // edge after its snapshot_edge, and a read returns the snapshot as it was at its snapshot_edge.
+  // A core reset drops the events before it.
+  typedef struct {
+    int kind;
+    int pclk_edge;
+    int clk_cycle;
+  } error_event_t;
+
+  error_event_t error_log [$];
+  int   edge_cycle [int];
+  int   clear_edge [3] = '{-1000, -1000, -1000};
+  int   sure_clear_edge [3] = '{-1000, -1000, -1000};
+  logic core_held = 1'b1;
+  int   core_ready_edge = 0;
+  int   apb_ready_edge = 0;
+  int   rule_reads [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
+
+  always @(posedge clk) begin
+    logic [2:0] seen;
+    seen[0] = pix_valid && pix_ready && source.framing_error(source.tile, source.beat);
+    seen[1] = bvalid && bready && bresp !== 2'b00;
+    seen[2] = rvalid && rready && rresp !== 2'b00;
+    for (int n = 0; n < 3; n++)
+      if (rst_n && seen[n])
+        error_log.push_back('{n, apb.edges, int'(cycle)});
+  end
+
+  always @(posedge apb_clock)
+    edge_cycle[apb.edges + 1] = int'(cycle);
+
+  // The core reset ends three clk cycles after rst_n rises, so within two pclk edges
+  always @(negedge rst_n) begin
+    core_held = 1'b1;
+    error_log.delete();
+  end
+
+  always @(posedge rst_n) begin
+    core_held = 1'b0;
+    core_ready_edge = apb.edges + 2;
+  end
+
+  // An APB reset may drop a clear written in the 40 cycles before it, and empties the snapshot
+  always @(negedge presetn)
+    foreach (sure_clear_edge[n])
+      if (sure_clear_edge[n] >= apb.edges - WRITE_CYCLES - 2)
+        sure_clear_edge[n] = -1000;
+
+  always @(posedge presetn)
+    apb_ready_edge = apb.edges + 4;
+
+  function automatic int error_count(int n);
+    int count = 0;
+    foreach (error_log[i])
+      if (error_log[i].kind == n)
+        count++;
+    return count;
+  endfunction
+
+  // Edge of error i of kind n, the last one for -1, or -1000 where there is none
+  function automatic int error_edge(int n, int index = -1);
+    int count = 0;
+    int found = -1000;
+    foreach (error_log[i])
+      if (error_log[i].kind == n) begin
+        if (count == index)
+          return error_log[i].pclk_edge;
+        found = error_log[i].pclk_edge;
+        count++;
+      end
+    return index < 0 ? found : -1000;
+  endfunction
+
+  function automatic void note_clear(logic [31:0] data, int write_edge);
+    for (int n = 0; n < 3; n++)
+      if (data[n]) begin
+        clear_edge[n] = write_edge;
+        sure_clear_edge[n] = write_edge;
+      end
+  endfunction
+
+  // Error bit n in a read of the snapshot at edge s: 1, 0, or -1 where the rules allow either.
+  // An error sets the bit for sure when it came more than 40 cycles after the last clear and 40
+  // cycles before the read. The bit is 0 for sure 80 cycles after a clear with no error since, or
+  // 40 cycles after a core reset with no error since. A clear written before a core reset ended
+  // can't touch the errors after it, since those need a start that is captured with it or later.
+  function automatic int error_bit_rule(int n, int s);
+    int last_clear;
+    if (core_held || s < core_ready_edge + SNAPSHOT_CYCLES || s < apb_ready_edge + SNAPSHOT_CYCLES)
+      return -1;
+    last_clear = clear_edge[n] < core_ready_edge - 1 ? -1000 : clear_edge[n];
+    foreach (error_log[i])
+      if (error_log[i].kind == n && error_log[i].pclk_edge > last_clear + WRITE_CYCLES + 1
+          && error_log[i].pclk_edge + SNAPSHOT_CYCLES + 1 <= s)
+        return 1;
+    if (error_count(n) == 0)
+      return 0;
+    if (error_edge(n) < sure_clear_edge[n] - 1
+        && s >= sure_clear_edge[n] + CLEAR_CYCLES && s >= core_ready_edge + CLEAR_CYCLES)
+      return 0;
+    return -1;
+  endfunction
+
+  // An error counter read at edge s counts every event 40 cycles old and none yet to come
+  function automatic logic counter_in_bounds(int n, int s, logic [31:0] value, output int low, output int high);
+    low = 0;
+    high = 0;
+    foreach (error_log[i])
+      if (error_log[i].kind == n) begin
+        if (error_log[i].pclk_edge + SNAPSHOT_CYCLES + 1 <= s)
+          low++;
+        high++;
+      end
+    if (core_held || s < core_ready_edge + SNAPSHOT_CYCLES || s < apb_ready_edge + SNAPSHOT_CYCLES)
+      return 1'b1;
+    return int'(value) >= low && int'(value) <= high;
+  endfunction
+
+  // STATUS read held to the rules; bits 31:5 are 0
+  task automatic read_status(output logic [31:0] data);
+    logic error;
+    int   rule;
+    apb.transfer(1'b0, REG_STATUS, 32'h0, data, error);
+    if (error !== 1'b0)
+      fail("read of STATUS ended with pslverr");
+    if (data[31:5] !== '0)
+      fail($sformatf("STATUS read %h, bits 31:5 set", data));
+    for (int n = 0; n < 3; n++) begin
+      rule = error_bit_rule(n, apb.snapshot_edge);
+      if (rule >= 0) begin
+        rule_reads[n][rule]++;
+        if (data[n] !== rule[0])
+          fail($sformatf("STATUS bit %0d read %b at pclk edge %0d, expected %0d (last clear at %0d, %0d errors since the core reset, the last at %0d)",
+                         n, data[n], apb.snapshot_edge, rule, clear_edge[n], error_count(n),
+                         error_edge(n)));
+      end
+    end
+  endtask
+
+  localparam logic [11:0] ERROR_COUNTERS [3] = '{REG_FRAME_ERRORS, REG_BRESP_ERRORS, REG_RRESP_ERRORS};
+
+  task automatic read_error_counter(int n, output logic [31:0] data);
+    logic error;
+    int   low;
+    int   high;
+    apb.transfer(1'b0, ERROR_COUNTERS[n], 32'h0, data, error);
+    if (error !== 1'b0)
+      fail($sformatf("read of error counter %0d ended with pslverr", n));
+    if (!counter_in_bounds(n, apb.snapshot_edge, data, low, high))
+      fail($sformatf("error counter %0d read %0d at pclk edge %0d, expected %0d to %0d", n, data, apb.snapshot_edge,
+                     low, high));
+  endtask
+
+  task automatic check_error_counters();
+    logic [31:0] data;
+    for (int n = 0; n < 3; n++)
+      read_error_counter(n, data);
+  endtask
+
+  // Read STATUS until error bit n reads the value, at most the given cycles after from_edge, and
+  // give the edge of the read that showed it
+  task automatic poll_error_bit(int n, logic value, int from_edge, int bound, string what, output int seen_edge);
+    logic [31:0] data;
+    forever begin
+      read_status(data);
+      if (data[n] === value) begin
+        seen_edge = apb.snapshot_edge;
+        break;
+      end
+      if (apb.snapshot_edge >= from_edge + bound) begin
+        fail($sformatf("%s: STATUS bit %0d still %b %0d pclk cycles on", what, n, data[n], apb.snapshot_edge - from_edge));
+        seen_edge = apb.snapshot_edge;
+        break;
+      end
+    end
+  endtask
+
+  // Clear the bits and read STATUS until each reads 0; the reads before the write show them set
+  int clear_latency_longest = 0;
+
+  task automatic clear_and_poll(logic [2:0] bits, string what);
+    logic [31:0] data;
+    int          write_edge;
+    int          seen_edge;
+    read_status(data);
+    if ((data[2:0] & bits) !== bits)
+      fail($sformatf("%s: STATUS read %h before the clear, expected bits %b set", what, data, bits));
+    apb_write(REG_STATUS, 32'(bits));
+    write_edge = apb.snapshot_edge + 1;
+    for (int n = 0; n < 3; n++)
+      if (bits[n]) begin
+        poll_error_bit(n, 1'b0, write_edge, CLEAR_CYCLES, what, seen_edge);
+        if (seen_edge - write_edge > clear_latency_longest)
+          clear_latency_longest = seen_edge - write_edge;
+      end
+  endtask
+
   // Start frames with the registers as written. An encoder start is written only while the pixel
   // source is quiet or the open frame has ended, and a source that waits for a start written in
   // mid-frame goes on only 40 pclk cycles later, so that no beat falls between the two frames.
@@ -539,7 +737,9 @@ module fbc_tb;
       writer.tile_address[writer.tile_count] = plan_base + 32'(1024 * plan_index);
       writer.tile_count++;
     end
-    if (framing != FRAME_ABANDONED)
+    if (framing == FRAME_LAST_RUN)
+      plan_index += cut;
+    else if (framing != FRAME_ABANDONED)
       plan_index++;
   endtask
 
@@ -969,7 +1169,7 @@ module fbc_tb;
       fail($sformatf("%0d read error beats sent, expected 3", reader.r_errors_sent));
     check_counters(5, 320, 2, 4, 2, 3, STATUS_FRAME_ERR | STATUS_BRESP_ERR | STATUS_RRESP_ERR);
 
-    // Status and counters clear only with a core reset
+    // Status and counters clear with a core reset
     @(negedge clk);
     rst_n = 1'b0;
     clear_plans();
@@ -1382,7 +1582,7 @@ module fbc_tb;
   task automatic test_registers();
     logic [11:0] unmapped [10] = '{12'h03A, 12'h03C, 12'h040, 12'h100, 12'h204, 12'h408, 12'h80C, 12'hFFC,
                                    12'h001, 12'h006};
-    logic [11:0] read_only [8] = '{REG_STATUS, REG_ENC_TILES, REG_ENC_CODES, REG_DEC_TILES, REG_FRAME_ERRORS,
+    logic [11:0] read_only [7] = '{REG_ENC_TILES, REG_ENC_CODES, REG_DEC_TILES, REG_FRAME_ERRORS,
                                    REG_BRESP_ERRORS, REG_RRESP_ERRORS, REG_ID};
     int          reads;
 
@@ -1451,6 +1651,11 @@ module fbc_tb;
     apb_write(REG_START, 32'h0);
     apb_check(REG_START, 32'h0, "START");
 
+    // STATUS takes a write without an error, and its bits stay 0
+    apb_write(REG_STATUS, 32'hFFFF_FFFF);
+    wait_pclk(CLEAR_CYCLES);
+    apb_check(REG_STATUS, 32'h0, "STATUS after a write");
+
     // Read-only and unmapped addresses
     foreach (read_only[i])
       apb_expect_error(1'b1, read_only[i]);
@@ -1568,6 +1773,465 @@ module fbc_tb;
     apb_check(REG_CAND_EN, 32'hC3, "CAND_EN after test mode");
   endtask
 
+  // Frames for the STATUS runs: an encoder and a decoder frame far longer than the run, so that
+  // both stay open, and errors of each kind made at the ports on demand
+  int status_image = 0;
+
+  task automatic status_start(logic [31:0] enc_base, logic [31:0] dec_base);
+    plan_frame(enc_base);
+    plan_tile(0, 'hFF);
+    source.tiles_released = 1;
+    sink.tile_goal = 1;
+    start_up(8'hFF, enc_base, dec_base, 2'b11, COUNT_MASK, DECODE_TILES_MAX);
+    wait_encoder_done();
+    wait_decoder_done();
+  endtask
+
+  // One error of each kind asked for: a tile that ends on its first beat, a write response to the
+  // codes of a new tile, and a read beat of the next decoded tile
+  task automatic make_errors(logic [2:0] kinds);
+    int earlier [3];
+    for (int n = 0; n < 3; n++)
+      earlier[n] = error_count(n);
+    if (kinds[0])
+      plan_tile(0, 'hFF, FRAME_EARLY_LAST, 0);
+    if (kinds[1]) begin
+      writer.b_error_next = 1;
+      status_image = (status_image + 1) % 12;
+      plan_tile(status_image, 'hFF);
+    end
+    source.tiles_released = source.tile_count;
+    if (kinds[2]) begin
+      reader.r_error_next = 1;
+      sink.tile_goal++;
+    end
+    for (int n = 0; n < 3; n++)
+      while (kinds[n] && error_count(n) <= earlier[n])
+        @(posedge clk);
+  endtask
+
+  // Core reset of the given clk cycles in mid-traffic, then an APB access and a pixel beat in
+  // the first cycle after it. The source offers beat 0 of a new tile at once, which waits for the
+  // start. Both frames are started again with the registers as they are.
+  task automatic status_core_reset(int clk_cycles);
+    logic [31:0] data;
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (clk_cycles) @(negedge clk);
+    clear_plans();
+    plan_frame(enc_base_written);
+    status_image = (status_image + 1) % 12;
+    plan_tile(status_image, 'hFF);
+    source.tiles_released = 1;
+    sink.tile_goal = 0;
+    @(negedge clk);
+    rst_n = 1'b1;
+    read_status(data);
+    wait (link_rst_n === 1'b1);
+    @(posedge clk);
+    if (pix_valid !== 1'b1)
+      fail("no pixel beat offered in the first cycle after the core reset");
+
+    // No error since the reset, so the bits read 0 within 40 cycles of its end
+    wait_pclk(SNAPSHOT_CYCLES + 2);
+    read_status(data);
+    if (data[2:0] !== 3'b000)
+      fail($sformatf("STATUS read %h 40 pclk cycles after a core reset", data));
+    if (source.beats_accepted != 0)
+      fail("pixel beat taken after a core reset with no encoder frame started");
+    start_frames(START_ENC | START_DEC);
+  endtask
+
+  // STATUS error bits cleared by writing 1: each bit alone, bits that a write leaves alone, reads
+  // with no write, two clears before one copy, clears at every phase of the copy handshake, and a
+  // new error after a clear
+  task automatic test_status_clear();
+    logic [31:0] data;
+    logic [31:0] first;
+    int          seen_edge;
+    int          write_edge;
+
+    watchdog_cycles = 60000;
+    status_start(32'h5000_0000, 32'h5100_0000);
+
+    // All three set, and reads change nothing
+    make_errors(3'b111);
+    wait_pclk(SNAPSHOT_CYCLES + 2);
+    read_status(first);
+    if (first !== 32'(STATUS_ERRORS | STATUS_ENC_OPEN | STATUS_DEC_OPEN))
+      fail($sformatf("STATUS read %h with every error bit set and both frames open", first));
+    for (int i = 0; i < 8; i++) begin
+      read_status(data);
+      if (data !== first)
+        fail($sformatf("STATUS read %h after %h with no write", data, first));
+    end
+
+    // Bits 4:3, bits 31:5 and 0 bits clear nothing, and the frames stay open
+    apb_write(REG_STATUS, 32'h0000_0018);
+    apb_write(REG_STATUS, 32'hFFFF_FFF8);
+    apb_write(REG_STATUS, 32'h0);
+    wait_pclk(CLEAR_CYCLES + 1);
+    read_status(data);
+    if (data !== first)
+      fail($sformatf("STATUS read %h after writes of 0 to bits 2:0, expected %h", data, first));
+
+    // Each bit alone, the others untouched
+    for (int n = 0; n < 3; n++) begin
+      clear_and_poll(3'(1 << n), $sformatf("clear of bit %0d alone", n));
+      wait_pclk(CLEAR_CYCLES + 1);
+      read_status(data);
+      if (data[4:0] !== ((STATUS_ERRORS << (n + 1)) & STATUS_ERRORS | STATUS_ENC_OPEN | STATUS_DEC_OPEN))
+        fail($sformatf("STATUS read %h after the clear of bit %0d", data, n));
+    end
+
+    // A new error sets a cleared bit again, and it stays set
+    make_errors(3'b111);
+    for (int n = 0; n < 3; n++)
+      poll_error_bit(n, 1'b1, error_edge(n), SNAPSHOT_CYCLES + 1, "error after a clear", seen_edge);
+    for (int i = 0; i < 3; i++) begin
+      wait_pclk(SNAPSHOT_CYCLES);
+      read_status(data);
+    end
+    check_error_counters();
+
+    // Two clears of one bit before a copy act once, so an error after them sets it
+    apb_write(REG_STATUS, 32'h7);
+    apb_write(REG_STATUS, 32'h7);
+    write_edge = apb.snapshot_edge + 1;
+    for (int n = 0; n < 3; n++)
+      poll_error_bit(n, 1'b0, write_edge, CLEAR_CYCLES, "two clears", seen_edge);
+    wait_pclk(CLEAR_CYCLES + 1);
+    read_status(data);
+    if (data[2:0] !== 3'b000)
+      fail($sformatf("STATUS read %h 80 pclk cycles after two clears", data));
+    make_errors(3'b111);
+    for (int i = 0; i < 3; i++) begin
+      wait_pclk(SNAPSHOT_CYCLES + 2);
+      read_status(data);
+      if (data[2:0] !== 3'b111)
+        fail($sformatf("STATUS read %h after errors that followed two clears", data));
+    end
+
+    // Clears at every phase of the copy handshake: each follows the read that saw the error by 0 to
+    // 15 pclk cycles, some right behind a CAND_EN write whose copy is on its way
+    for (int d = 0; d < 16; d++) begin
+      wait_pclk(WRITE_CYCLES + 2);
+      make_errors(3'(1 << d % 3));
+      poll_error_bit(d % 3, 1'b1, error_edge(d % 3), SNAPSHOT_CYCLES + 1, "error before a clear", seen_edge);
+      wait_pclk(d);
+      if (d % 4 == 3)
+        apb_write(REG_CAND_EN, 32'hFF);
+      clear_and_poll(3'(1 << d % 3), $sformatf("clear %0d pclk cycles after a read", d));
+    end
+
+    wait_encoder_done();
+    wait_pclk(SNAPSHOT_CYCLES + 2);
+    check_error_counters();
+    read_status(data);
+    $display("status clear: longest clear to a 0 read %0d pclk cycles, reads fixed by the rules %0d/%0d %0d/%0d %0d/%0d",
+             clear_latency_longest, rule_reads[0][0], rule_reads[0][1], rule_reads[1][0], rule_reads[1][1],
+             rule_reads[2][0], rule_reads[2][1]);
+  endtask
+
+  // Clears that race errors: errors in every cycle of the window in which the capture can fall, an
+  // error taken between the write and the capture, and clears in mid-traffic
+  task automatic test_status_race();
+    logic [31:0] data;
+    int          write_edge;
+    int          from_cycle;
+    int          to_cycle;
+    int          missed;
+    int          kind;
+    int          count;
+
+    watchdog_cycles = 60000;
+    status_start(32'h5800_0000, 32'h5900_0000);
+
+    // A run of 400 lasts is a framing error in each cycle. The core captures the clear within 40
+    // pclk cycles of the write, in a cycle that the ports don't show, so the run covers the
+    // write's end and the 42 cycles after it. In the capture cycle the set wins, so the bit never
+    // reads 0.
+    for (int trial = 0; trial < 3; trial++) begin
+      wait_pclk(WRITE_CYCLES + 2);
+      count = error_count(0);
+      plan_tile(0, 'hFF, FRAME_LAST_RUN, 400);
+      source.tiles_released = source.tile_count;
+      while (error_count(0) < count + 20 + 8 * trial)
+        @(posedge clk);
+      read_status(data);
+      apb_write(REG_STATUS, 32'h1);
+      write_edge = apb.snapshot_edge + 1;
+      while (source.tile < source.tile_count || apb.edges < error_edge(0) + SNAPSHOT_CYCLES + 2) begin
+        read_status(data);
+        if (data[0] !== 1'b1)
+          fail($sformatf("FRAME_ERR read 0 with framing errors in every cycle, %0d pclk cycles after its clear",
+                         apb.snapshot_edge - write_edge));
+      end
+
+      // Every cycle of the window carried an error
+      from_cycle = edge_cycle[write_edge];
+      to_cycle = edge_cycle[write_edge + WRITE_CYCLES + 2];
+      missed = to_cycle - from_cycle + 1;
+      foreach (error_log[i])
+        if (error_log[i].kind == 0 && error_log[i].clk_cycle >= from_cycle && error_log[i].clk_cycle <= to_cycle)
+          missed--;
+      if (missed > 0)
+        fail($sformatf("no framing error in %0d of the %0d cycles after a clear", missed, to_cycle - from_cycle + 1));
+      check_error_counters();
+      clear_and_poll(3'b001, "clear after a run of lasts");
+    end
+
+    // A write response or read beat with an error, taken in the first clk cycle after the write's
+    // end. The copy that carries the clear is loaded at a later pclk edge, so the error reaches the
+    // core before the capture: it is cleared, and counted.
+    for (int trial = 0; trial < 4; trial++) begin
+      kind = trial % 2 == 0 ? 1 : 2;
+      wait_pclk(WRITE_CYCLES + 2);
+      if (trial >= 2) begin
+        make_errors(3'(1 << kind));
+        wait_pclk(SNAPSHOT_CYCLES + 2);
+      end
+      count = error_count(kind);
+      if (kind == 1) begin
+        writer.b_hold = 1'b1;
+        status_image = (status_image + 1) % 12;
+        plan_tile(status_image, 'hFF);
+        source.tiles_released = source.tile_count;
+        while (!(writer.b_due.size() > 0 && writer.b_due[0] < int'(cycle)))
+          @(posedge clk);
+      end else begin
+        reader.r_hold = 1'b1;
+        sink.tile_goal++;
+        while (!(reader.r_due.size() > 0 && reader.r_due[0] < int'(cycle)))
+          @(posedge clk);
+      end
+      read_status(data);
+      if (data[kind] !== (trial >= 2))
+        fail($sformatf("STATUS read %h before a clear raced by an error", data));
+      fork
+        apb_write(REG_STATUS, 32'(1 << kind));
+        begin
+          @(posedge pclk iff (psel && penable && pwrite && paddr == REG_STATUS));
+          if (kind == 1) begin
+            writer.b_error_next = 1;
+            writer.b_hold = 1'b0;
+          end else begin
+            reader.r_error_next = 1;
+            reader.r_hold = 1'b0;
+          end
+        end
+      join
+      write_edge = apb.snapshot_edge + 1;
+      while (error_count(kind) <= count)
+        @(posedge clk);
+      if (error_edge(kind, count) != write_edge)
+        fail($sformatf("error taken %0d pclk edges after the write's end, expected in the same pclk cycle",
+                       error_edge(kind, count) - write_edge));
+      wait_pclk(CLEAR_CYCLES + 1);
+      read_status(data);
+      if (data[kind] !== 1'b0)
+        fail($sformatf("STATUS bit %0d read 1 80 pclk cycles after a clear, with its error taken just after the write",
+                       kind));
+      check_error_counters();
+    end
+
+    // Clears in mid-traffic with errors of every kind arriving at random, every read held to the
+    // rules. Each kind of error is on or off for a span, so that some reads find a bit surely set
+    // and others surely cleared.
+    source.idle_percent = 5;
+    writer.awready_percent = 80;
+    writer.wready_high = 3;
+    writer.wready_of = 4;
+    writer.b_latency_min = 1;
+    writer.b_latency_max = 40;
+    reader.arready_percent = 80;
+    reader.r_latency_min = 1;
+    reader.r_latency_max = 20;
+    sink.ready_percent = 90;
+    rule_reads = '{'{0, 0}, '{0, 0}, '{0, 0}};
+    for (int span = 0; span < 12; span++) begin
+      status_image = (status_image + 1) % 12;
+      case (draw(test_random, 0, 3))
+        0:       plan_tile(status_image, 'hFF, FRAME_EARLY_LAST, draw(test_random, 0, 254));
+        1:       plan_tile(status_image, 'hFF, FRAME_MISSING_LAST, draw(test_random, 1, 20));
+        default: ;
+      endcase
+      plan_tile(status_image, 'hFF);
+      source.tiles_released = source.tile_count;
+      sink.tile_goal++;
+      writer.b_error_percent = chance(test_random, 50) ? 20 : 0;
+      reader.r_error_percent = chance(test_random, 50) ? 3 : 0;
+      apb_write(REG_STATUS, next_random(test_random) & 32'hFFFF_FFE7 | 32'h18);
+      for (int i = 0; i < 8; i++) begin
+        wait_pclk(draw(test_random, 0, 30));
+        if (chance(test_random, 70))
+          read_status(data);
+        else
+          read_error_counter(draw(test_random, 0, 2), data);
+      end
+    end
+    wait_encoder_done();
+    wait_decoder_done();
+    writer.b_error_percent = 0;
+    reader.r_error_percent = 0;
+
+    // Each bit was fixed to 0 and to 1 by the rules in some read, or the traffic tested nothing
+    $display("status race: %0d framing, %0d write response and %0d read errors in mid-traffic, reads fixed to 0/1 by the rules %0d/%0d %0d/%0d %0d/%0d",
+             error_count(0), error_count(1), error_count(2), rule_reads[0][0], rule_reads[0][1], rule_reads[1][0],
+             rule_reads[1][1], rule_reads[2][0], rule_reads[2][1]);
+    for (int n = 0; n < 3; n++)
+      if (rule_reads[n][0] == 0 || rule_reads[n][1] == 0)
+        fail($sformatf("no read in mid-traffic in which the rules fixed STATUS bit %0d to %s", n,
+                       rule_reads[n][0] == 0 ? "0" : "1"));
+    wait_pclk(SNAPSHOT_CYCLES + 2);
+    check_error_counters();
+    apb_write(REG_STATUS, 32'h7);
+    wait_pclk(CLEAR_CYCLES + 1);
+    read_status(data);
+    if (data[2:0] !== 3'b000)
+      fail($sformatf("STATUS read %h 80 pclk cycles after the last clear", data));
+  endtask
+
+  // Each reset alone with a clear on its way: core resets in mid-traffic 0 to 5 pclk cycles after
+  // the clear, a long core reset, and an APB reset
+  task automatic test_status_reset();
+    logic [31:0] data;
+    logic [31:0] before_status;
+    logic [31:0] before_counts [3];
+    logic [31:0] first;
+    int          ready;
+    int          write_edge;
+
+    watchdog_cycles = 80000;
+    status_start(32'h6000_0000, 32'h6100_0000);
+
+    // Core reset with the clear pending or loaded. The reset clears the bits, and the clear is
+    // lost or taken before any error can come, so the errors after the restart set the bits.
+    for (int d = 0; d < 6; d++) begin
+      make_errors(3'b111);
+      wait_pclk(SNAPSHOT_CYCLES + 2);
+      read_status(data);
+      status_image = (status_image + 1) % 12;
+      plan_tile(status_image, 'hFF);
+      source.tiles_released = source.tile_count;
+      sink.tile_goal++;
+      while (source.beat < 60 + 20 * d)
+        @(posedge clk);
+      apb_write(REG_STATUS, 32'h7);
+      wait_pclk(d);
+      $display("core reset %0d pclk cycles after a clear: code %0d, pixel tile %0d beat %0d, sampler beat %0d", d,
+               writer.w_count, source.tile, source.beat, sink.beat);
+      status_core_reset(2 + d % 3);
+      wait_encoder_done();
+      make_errors(3'b111);
+      for (int i = 0; i < 2; i++) begin
+        wait_pclk(SNAPSHOT_CYCLES + 2);
+        read_status(data);
+        if (data[2:0] !== 3'b111)
+          fail($sformatf("STATUS read %h after errors that followed a core reset with a clear on its way", data));
+      end
+      check_error_counters();
+    end
+
+    // A long core reset: the snapshot keeps the values from before it, also after a clear written
+    // in it, and the reset values are read within 40 cycles of its end. The bound of a cleared bit
+    // counts from the end of the reset.
+    wait_pclk(SNAPSHOT_CYCLES + 2);
+    read_status(before_status);
+    for (int n = 0; n < 3; n++)
+      read_error_counter(n, before_counts[n]);
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_pclk(4);
+    for (int i = 0; i < 30; i++) begin
+      if (i == 10)
+        apb_write(REG_STATUS, 32'h7);
+      wait_pclk(draw(test_random, 0, 6));
+      read_status(data);
+      if (data !== before_status)
+        fail($sformatf("STATUS read %h during a core reset, expected %h from before it", data, before_status));
+      read_error_counter(i % 3, data);
+      if (data !== before_counts[i % 3])
+        fail($sformatf("error counter %0d read %0d during a core reset, expected %0d from before it", i % 3, data,
+                       before_counts[i % 3]));
+    end
+    clear_plans();
+    plan_frame(enc_base_written);
+    status_image = (status_image + 1) % 12;
+    plan_tile(status_image, 'hFF);
+    source.tiles_released = 1;
+    sink.tile_goal = 0;
+    @(negedge clk);
+    rst_n = 1'b1;
+    ready = apb.edges + 2;
+    forever begin
+      read_status(data);
+      if (apb.snapshot_edge < ready + SNAPSHOT_CYCLES) begin
+        if ((data & ~before_status) !== 32'h0)
+          fail($sformatf("STATUS read %h %0d pclk cycles after a long core reset", data, apb.snapshot_edge - ready));
+      end else begin
+        if (data !== 32'h0)
+          fail($sformatf("STATUS read %h %0d pclk cycles after a long core reset", data, apb.snapshot_edge - ready));
+        break;
+      end
+    end
+    check_error_counters();
+    if (pix_valid !== 1'b1 || source.beats_accepted != 0)
+      fail("pixel beat not waiting for the start after a long core reset");
+    start_frames(START_ENC | START_DEC);
+    wait_encoder_done();
+    make_errors(3'b111);
+    wait_pclk(SNAPSHOT_CYCLES + 2);
+    read_status(data);
+    if (data[2:0] !== 3'b111)
+      fail($sformatf("STATUS read %h after errors that followed a long core reset", data));
+
+    // APB reset in mid-traffic 1 pclk cycle after a clear, which it may or may not drop. The first
+    // access is in the first cycle after it, and a pixel beat is waiting then.
+    status_image = (status_image + 1) % 12;
+    plan_tile(status_image, 'hFF);
+    source.tiles_released = source.tile_count;
+    sink.tile_goal++;
+    while (source.beat < 100)
+      @(posedge clk);
+    apb_write(REG_STATUS, 32'h7);
+    write_edge = apb.snapshot_edge + 1;
+    wait_pclk(1);
+    #0.37;
+    presetn = 1'b0;
+    $display("APB reset after a clear: code %0d, pixel tile %0d beat %0d, sampler beat %0d", writer.w_count,
+             source.tile, source.beat, sink.beat);
+    wait_pclk(8);
+    @(posedge pclk);
+    #1;
+    presetn = 1'b1;
+    if (pix_valid !== 1'b1)
+      fail("no pixel beat offered in the first cycle after the APB reset");
+    read_status(data);
+    apb_write(REG_ENC_BASE, 32'h6200_0000);
+    apb_write(REG_DEC_BASE, 32'h6300_0000);
+    apb_write(REG_CTRL, 32'h3);
+    while (apb.edges < write_edge + CLEAR_CYCLES + 1 || apb.edges < apb_ready_edge + SNAPSHOT_CYCLES + 1)
+      @(posedge pclk);
+    read_status(first);
+    wait_pclk(SNAPSHOT_CYCLES + 2);
+    read_status(data);
+    if (data !== first)
+      fail($sformatf("STATUS read %h and then %h after an APB reset, with no error or clear between", first, data));
+    apb_write(REG_STATUS, 32'h7);
+    wait_pclk(CLEAR_CYCLES + 1);
+    read_status(data);
+    if (data[2:0] !== 3'b000)
+      fail($sformatf("STATUS read %h 80 pclk cycles after a clear that followed an APB reset", data));
+    wait_encoder_done();
+    make_errors(3'b111);
+    wait_pclk(SNAPSHOT_CYCLES + 2);
+    read_status(data);
+    if (data[2:0] !== 3'b111)
+      fail($sformatf("STATUS read %h after errors that followed an APB reset", data));
+    check_error_counters();
+  endtask
+
   // Test selection
   initial begin
     string       test_name;
@@ -1600,6 +2264,9 @@ module fbc_tb;
       "config":       test_config();
       "registers":    test_registers();
       "stalls":       test_stalls();
+      "status_clear": test_status_clear();
+      "status_race":  test_status_race();
+      "status_reset": test_status_reset();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/fbc_tb_pkg.sv b/tb/fbc_tb_pkg.sv
index 7f9d7df..7f5f388 100644
--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -45,13 +45,22 @@ package fbc_tb_pkg;
   localparam logic [4:0] STATUS_RRESP_ERR = 5'b00100;
   localparam logic [4:0] STATUS_ENC_OPEN = 5'b01000;
   localparam logic [4:0] STATUS_DEC_OPEN = 5'b10000;
+  localparam logic [4:0] STATUS_ERRORS = 5'b00111;
 
-  // Pixel tile framing. An abandoned tile stops part way, and a start follows it.
-  typedef enum logic [1:0] {
+  // Latencies in pclk cycles: a write reaches the core, a core value reaches prdata, a cleared
+  // error bit reads 0
+  localparam int WRITE_CYCLES = 40;
+  localparam int SNAPSHOT_CYCLES = 40;
+  localparam int CLEAR_CYCLES = 80;
+
+  // Pixel tile framing. An abandoned tile stops part way, and a start follows it. A run of lasts
+  // is tile_cut beats that each carry pix_last, so every beat ends a tile early.
+  typedef enum logic [2:0] {
     FRAME_GOOD,
     FRAME_EARLY_LAST,
     FRAME_MISSING_LAST,
-    FRAME_ABANDONED
+    FRAME_ABANDONED,
+    FRAME_LAST_RUN
   } framing_t;
 
   // xorshift32, so every simulator draws the same sequence for a seed
