diff -ruN -x '*.orig' a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -11,6 +11,7 @@
     "rtl/reset_bypass.sv",
     "rtl/clock_reset.sv",
     "rtl/host_port.sv",
+    "rtl/revision_code.sv",
     "rtl/ring_port.sv",
     "rtl/regs.sv",
     "rtl/sym_buf.sv",
@@ -78,7 +79,8 @@
       "+test=run_clear",
       "+test=echo",
       "+test=ring",
-      "+test=xtalk"
+      "+test=xtalk",
+      "+test=revision"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN -x '*.orig' a/rtl/revision_code.sv b/rtl/revision_code.sv
--- a/rtl/revision_code.sv
+++ b/rtl/revision_code.sv
@@ -0,0 +1,25 @@
+// Release number of the chip, one placed tie cell pair a bit.
+module revision_code (
+  output logic [7:0] revision
+);
+
+  localparam logic [7:0] RELEASE = 8'h11;
+
+  // TIE PAIRS
+  // Both cells of a pair stay placed, so a metal-only change can move a bit to the other one.
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *) sg13g2_tiehi u_high (
+      .L_HI (high)
+    );
+
+    (* keep *) sg13g2_tielo u_low (
+      .L_LO (low)
+    );
+
+    assign revision[index] = RELEASE[index] ? high : low;
+  end
+
+endmodule
diff -ruN -x '*.orig' a/rtl/ring_port.sv b/rtl/ring_port.sv
--- a/rtl/ring_port.sv
+++ b/rtl/ring_port.sv
@@ -25,6 +25,7 @@
   localparam logic [1:0]  STATUS_ERROR = 2'd1;
   localparam logic [1:0]  STATUS_BUSY  = 2'd2;
   localparam logic [15:0] ADDR_RESET   = 16'hFF00;
+  localparam logic [15:0] ADDR_REVISION = 16'hFF01;
 
   // FRAME DELAY LINE
   // The ring output is the input delayed by 128 rck cycles. A frame is
@@ -112,6 +113,13 @@
     end
   end
 
+  // RELEASE NUMBER
+  logic [7:0] revision;
+
+  revision_code u_revision (
+    .revision (revision)
+  );
+
   // EXECUTION AND REPLY
   logic        arrived_local;
   logic [1:0]  reply_status;
@@ -141,6 +149,9 @@
             clk_reset_request  <= arrived_data[0];
             hclk_reset_request <= arrived_data[1];
           end
+        end else if (arrived_addr == ADDR_REVISION && !arrived_write) begin
+          reply_status <= STATUS_OK;
+          reply_data   <= {24'd0, revision};
         end else begin
           reply_status <= STATUS_ERROR;
         end
diff -ruN -x '*.orig' a/tb/sourwood_tb.sv b/tb/sourwood_tb.sv
--- a/tb/sourwood_tb.sv
+++ b/tb/sourwood_tb.sv
@@ -24,6 +24,7 @@
   localparam longint DEADLINE_LEAD   = 35;    // release of the first byte before the deadline
   localparam int ID_VALUE        = 32'h5D7A;
   localparam int ECHO_TAPS_VALUE = 16;
+  localparam int REVISION_VALUE  = 32'h11;
 
   // REGISTER MAP
   localparam logic [15:0] REG_ID        = 16'h0000;
@@ -37,6 +38,7 @@
   localparam logic [15:0] REG_LAT_MAX   = 16'h0008;
   localparam logic [15:0] REG_ECHO_TAPS = 16'h0009;
   localparam logic [15:0] REG_RESET     = 16'hFF00;
+  localparam logic [15:0] REG_REVISION  = 16'hFF01;   // release 1.1: [7:4] major, [3:0] minor
   localparam logic [15:0] TAP_BASE      = 16'h1000;
   localparam logic [15:0] BIT_BASE      = 16'h2000;
   localparam logic [15:0] COEF_BASE     = 16'h3000;
@@ -1307,7 +1309,7 @@
     ring_read(16'h0010, data, status);
     expect_equal("status of an unmapped read", longint'(status), 1);
     expect_equal("data of an unmapped read", longint'(data), 0);
-    ring_read(16'hFF01, data, status);
+    ring_read(16'hFF02, data, status);
     expect_equal("status of an unmapped local read", longint'(status), 1);
 
     // Tables
@@ -1386,6 +1388,247 @@
     dac_armed = 1'b1;
   endtask
 
+  // REVISION (release 1.1)
+  // REVISION is local to the ring node on rck, so each read of it must give 0x11 with status 0 whatever
+  // the clk and hclk domains do, and a write must end with status 1, carry its own data back and change
+  // nothing. Release 1.0 answers 0xFF01 with status 1 and data 0, which must fail here.
+  int revision_reads = 0;
+
+  function automatic void revision_judge(input logic [63:0] frame, input string when);
+    revision_reads++;
+    if (frame[55:54] != 2'd0 || frame[31:0] != REVISION_VALUE)
+      fail($sformatf("REVISION read %s gave status %0d and data 0x%08h, expected status 0 and data 0x%08h%s",
+                     when, frame[55:54], frame[31:0], REVISION_VALUE,
+                     (frame[55:54] == 2'd1 && frame[31:0] == 32'd0) ? " (as release 1.0 and unused local addresses answer)" : ""));
+  endfunction
+
+  task automatic revision_read(input string when);
+    int id;
+    logic [63:0] frame;
+    ring_post(ring_frame(CMD_READ, 4'd0, REG_REVISION, 32'd0), id);
+    ring_wait(id, frame);
+    revision_judge(frame, when);
+  endtask
+
+  // Writes to REVISION, each followed by a read in the next frame, then RESET and ID show that nothing
+  // else changed. A write of 3 would hold both domains in reset if it reached RESET.
+  task automatic revision_writes(input string when, input logic [31:0] reset_value, input logic clk_held);
+    logic [31:0] value [4];
+    int id [8];
+    logic [63:0] frame;
+    logic [31:0] data;
+    logic [1:0] status;
+    value = '{32'h0000_0012, 32'h0000_0003, 32'hFFFF_FFFF, 32'h0000_0000};
+    for (int i = 0; i < 4; i++) begin
+      ring_post(ring_frame(CMD_WRITE, 4'd0, REG_REVISION, value[i]), id[2 * i]);
+      ring_post(ring_frame(CMD_READ, 4'd0, REG_REVISION, 32'd0), id[2 * i + 1]);
+    end
+    for (int i = 0; i < 4; i++) begin
+      ring_wait(id[2 * i], frame);
+      if (frame[55:54] != 2'd1)
+        fail($sformatf("REVISION write of 0x%08h %s returned status %0d, expected 1", value[i], when, frame[55:54]));
+      if (frame[31:0] != value[i])
+        fail($sformatf("REVISION write of 0x%08h %s carried back 0x%08h, expected its own data", value[i], when,
+                       frame[31:0]));
+      ring_wait(id[2 * i + 1], frame);
+      revision_judge(frame, $sformatf("right after a write of 0x%08h to it %s", value[i], when));
+    end
+    read_check(REG_RESET, reset_value, $sformatf("RESET after writes to REVISION %s", when));
+    ring_read(REG_ID, data, status);
+    if (clk_held) begin
+      if (status != 2'd1) fail($sformatf("ID read after writes to REVISION %s returned status %0d, expected 1",
+                                         when, status));
+    end else if (status != 2'd0 || data != ID_VALUE) begin
+      fail($sformatf("ID read after writes to REVISION %s returned status %0d and 0x%0h", when, status, data));
+    end
+  endtask
+
+  // Every other local address still ends with status 1 and data 0: the neighbours of 0xFF01 in one bit
+  // of the low byte, and a few more.
+  task automatic revision_other_local();
+    logic [15:0] address [11];
+    int id [11];
+    logic [63:0] frame;
+    address = '{16'hFF02, 16'hFF03, 16'hFF05, 16'hFF09, 16'hFF11, 16'hFF21, 16'hFF41, 16'hFF81, 16'hFF10,
+                16'hFFF1, 16'hFFFF};
+    for (int i = 0; i < 11; i++) ring_post(ring_frame(CMD_READ, 4'd0, address[i], 32'd0), id[i]);
+    for (int i = 0; i < 11; i++) begin
+      ring_wait(id[i], frame);
+      if (frame[55:54] != 2'd1 || frame[31:0] != 32'd0)
+        fail($sformatf("read of unused local address 0x%04h gave status %0d and data 0x%08h, expected 1 and 0",
+                       address[i], frame[55:54], frame[31:0]));
+    end
+  endtask
+
+  // Ends a domain reset with a write to RESET and reads REVISION in the very next frame slot, so the read is
+  // decoded in the first rck cycles after the release.
+  task automatic revision_after_release(input logic [31:0] reset_value, input string what);
+    int release_id;
+    int read_id;
+    logic [63:0] frame;
+    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_RESET, reset_value), release_id);
+    ring_post(ring_frame(CMD_READ, 4'd0, REG_REVISION, 32'd0), read_id);
+    ring_wait(release_id, frame);
+    if (frame[55:54] != 2'd0) fail($sformatf("RESET write that ends %s returned status %0d", what, frame[55:54]));
+    ring_wait(read_id, frame);
+    if (ring_time_sent[read_id % RING_SLOTS] - ring_time_sent[release_id % RING_SLOTS] != 64)
+      fail($sformatf("bench: the REVISION read after %s was sent %0d rck cycles after the release, expected 64",
+                     what, ring_time_sent[read_id % RING_SLOTS] - ring_time_sent[release_id % RING_SLOTS]));
+    revision_judge(frame, $sformatf("in the first frame after %s", what));
+  endtask
+
+  task automatic run_revision();
+    logic [31:0] data;
+    logic [1:0] status;
+    int id;
+    int first_id;
+    int release_id;
+    int read_id;
+    int busy_id [2];
+    logic [63:0] frame;
+    int tx_before;
+    int rx_before;
+    int symbols_before;
+
+    // Idle chip after the rst_n reset
+    revision_read("after the rst_n reset");
+    revision_other_local();
+    revision_writes("with both domains running", 32'h0, 1'b0);
+
+    // clk stopped: a core access holds the handshake and ends busy, REVISION is still served at once
+    clk_enable = 1'b0;
+    #20;
+    ring_post(ring_frame(CMD_READ, 4'd0, REG_ID, 32'd0), busy_id[0]);
+    ring_post(ring_frame(CMD_READ, 4'd0, REG_REVISION, 32'd0), read_id);
+    ring_post(ring_frame(CMD_READ, 4'd0, REG_ID, 32'd0), busy_id[1]);
+    ring_wait(busy_id[0], frame);
+    expect_equal("status of an ID read with clk stopped", longint'(frame[55:54]), 2);
+    ring_wait(read_id, frame);
+    revision_judge(frame, "with clk stopped while a core read holds the handshake");
+    ring_wait(busy_id[1], frame);
+    expect_equal("status of an ID read behind a held handshake", longint'(frame[55:54]), 2);
+    clk_enable = 1'b1;
+    wait_clk(200);
+    read_check(REG_ID, ID_VALUE, "ID after clk restarted");
+
+    // rst_n in test mode: the ring node runs from the first rck edge after the release, so a REVISION read
+    // sent in that cycle must be answered
+    ring_drain();
+    conv_armed = 1'b0;
+    dac_armed = 1'b0;
+    conv_locked = 1'b0;
+    launch_seen = 1'b0;
+    test_mode = 1'b1;
+    rst_n = 1'b0;
+    #997;
+    rst_n = 1'b1;
+    revision_read("in the first rck cycle after a test-mode rst_n reset");
+    test_mode = 1'b0;
+    arm_checks();
+
+    // rst_n in functional mode: a frame in the first rck cycle may be dropped, but if answered it must be
+    // right, and the next one must be answered
+    ring_drain();
+    conv_armed = 1'b0;
+    dac_armed = 1'b0;
+    conv_locked = 1'b0;
+    launch_seen = 1'b0;
+    rst_n = 1'b0;
+    #997;
+    rst_n = 1'b1;
+    next_optional = 1'b1;
+    ring_post(ring_frame(CMD_READ, 4'd0, REG_REVISION, 32'd0), first_id);
+    revision_read("in the second frame after rst_n rises");
+    ring_wait(first_id, frame);
+    if (frame != '0) revision_judge(frame, "in the first rck cycle after rst_n rises");
+    arm_checks();
+    read_check(REG_RESET, 32'h0, "RESET after rst_n");
+
+    // Mid-traffic: reads spread over more than a symbol while host bytes and converter words flow
+    channel = CHANNEL_LOOP;
+    start_traffic("workload", CTRL_RUN, READY_ALWAYS);
+    wait (rx_byte.size() > 0 && symbols_seen[0] > 0 && symbols_seen[1] > 0);
+    tx_before = tx_next;
+    rx_before = rx_byte.size();
+    symbols_before = symbols_seen[0] + symbols_seen[1];
+    for (int i = 0; i < 12; i++) begin
+      ring_post(ring_frame(CMD_READ, 4'd0, REG_ID, 32'd0), id);
+      revision_read($sformatf("in mid-traffic (%0d of 12, behind an ID read)", i + 1));
+      ring_wait(id, frame);
+      if (frame[55:54] != 2'd0) fail($sformatf("ID read in mid-traffic returned status %0d", frame[55:54]));
+      wait_clk(1200);
+    end
+    revision_writes("in mid-traffic", 32'h0, 1'b0);
+    $display("revision: mid-traffic reads with %0d host bytes in, %0d out, %0d transmit symbols", tx_next - tx_before,
+             rx_byte.size() - rx_before, symbols_seen[0] + symbols_seen[1] - symbols_before);
+    if (tx_next == tx_before || rx_byte.size() == rx_before || symbols_seen[0] + symbols_seen[1] == symbols_before)
+      fail($sformatf("bench: traffic stalled during the mid-traffic REVISION reads: %0d host bytes in, %0d out, %0d symbols",
+                     tx_next - tx_before, rx_byte.size() - rx_before, symbols_seen[0] + symbols_seen[1] - symbols_before));
+
+    // hclk domain held in reset, traffic still running in clk
+    write_ok(REG_RESET, 32'h2);
+    hclk_in_reset = 1'b1;
+    revision_read("with the hclk domain held in reset");
+    read_check(REG_RESET, 32'h2, "RESET while the hclk domain is held");
+    revision_writes("with the hclk domain held in reset", 32'h2, 1'b0);
+    wait_clk(300);
+    revision_read("with the hclk domain held in reset, later");
+    hclk_in_reset = 1'b0;
+    revision_after_release(32'h0, "the hclk reset ends");
+
+    // clk domain held in reset
+    core_reset_begin();
+    ring_read(REG_ID, data, status);
+    expect_equal("bench: status of a core read in clk reset", longint'(status), 1);
+    revision_read("with the clk domain held in reset");
+    revision_writes("with the clk domain held in reset", 32'h1, 1'b1);
+    wait_clk(300);
+    revision_read("with the clk domain held in reset, later");
+    clk_in_reset = 1'b0;
+    revision_after_release(32'h0, "the clk reset ends");
+
+    // Both domains held in reset
+    write_ok(REG_RESET, 32'h3);
+    clk_in_reset = 1'b1;
+    hclk_in_reset = 1'b1;
+    revision_read("with both domains held in reset");
+    read_check(REG_RESET, 32'h3, "RESET while both domains are held");
+    wait_clk(300);
+    clk_in_reset = 1'b0;
+    hclk_in_reset = 1'b0;
+    revision_after_release(32'h0, "both resets end");
+
+    // The clk reset ends around the decode of a REVISION read: with clk stopped the released domain stays in
+    // reset, and clk restarts from 8 to 0 rck cycles before the cycle in which the read is decoded, so that
+    // some read is decoded in the first rck cycle after the clk domain is seen out of reset.
+    for (int lead = 8; lead >= 0; lead--) begin
+      write_ok(REG_RESET, 32'h1);
+      clk_in_reset = 1'b1;
+      wait_clk(20);
+      clk_enable = 1'b0;
+      #20;
+      clk_in_reset = 1'b0;
+      ring_post(ring_frame(CMD_WRITE, 4'd0, REG_RESET, 32'h0), release_id);
+      ring_post(ring_frame(CMD_READ, 4'd0, REG_REVISION, 32'd0), read_id);
+      wait (ring_started > read_id);
+      while (rck_cycle < ring_time_sent[read_id % RING_SLOTS] + 64 - lead) @(posedge rck);
+      clk_enable = 1'b1;
+      ring_wait(release_id, frame);
+      if (frame[55:54] != 2'd0) fail($sformatf("RESET release with clk stopped returned status %0d", frame[55:54]));
+      ring_wait(read_id, frame);
+      revision_judge(frame, $sformatf("as the clk reset ends, clk restarted %0d rck cycles before its decode", lead));
+    end
+
+    wait_clk(200);
+    launch_seen = 1'b0;
+    dac_armed = 1'b1;
+    read_check(REG_RESET, 32'h0, "RESET at the end");
+    read_check(REG_ID, ID_VALUE, "ID at the end");
+    revision_read("at the end");
+    $display("revision: %0d REVISION reads checked", revision_reads);
+    if (revision_reads < 50) fail($sformatf("bench: only %0d REVISION reads were checked", revision_reads));
+  endtask
+
   // MAIN
   initial begin
     $timeformat(-9, 0, " ns", 0);
@@ -1416,6 +1659,7 @@
       "ring":       run_ring();
       "xtalk":      run_xtalk();
       "xcheck":     run_xcheck();
+      "revision":   run_revision();
       default:      fail({"unknown test ", test});
     endcase
     ring_drain();
diff -ruN -x '*.orig' a/tests/unit/infra/ring.f b/tests/unit/infra/ring.f
--- a/tests/unit/infra/ring.f
+++ b/tests/unit/infra/ring.f
@@ -4,6 +4,7 @@
 rtl/sync_2ff.sv
 rtl/reset_bypass.sv
 rtl/clock_reset.sv
+rtl/revision_code.sv
 rtl/ring_port.sv
 rtl/regs.sv
 tests/unit/infra/ring_tb.sv
diff -ruN -x '*.orig' a/tests/unit/infra/ring_tb.sv b/tests/unit/infra/ring_tb.sv
--- a/tests/unit/infra/ring_tb.sv
+++ b/tests/unit/infra/ring_tb.sv
@@ -292,7 +292,12 @@
     read_register(16'h0009, 2'd0, 32'd24);
     read_register(16'h000A, 2'd1, 32'd0);
     read_register(16'h1400, 2'd1, 32'd0);
-    read_register(16'hFF01, 2'd1, 32'd0);
+    read_register(16'hFF02, 2'd1, 32'd0);
+
+    // release number, read only
+    read_register(16'hFF01, 2'd0, 32'h11);
+    write_register(16'hFF01, 32'h0000_0012, 2'd1);
+    read_register(16'hFF01, 2'd0, 32'h11);
     write_register(16'h2200, 32'h1, 2'd1);
 
     // sticky status
