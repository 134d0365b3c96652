diff --git a/rtl/ring_bridge.sv b/rtl/ring_bridge.sv
index 2b2444b..7f39b3f 100644
--- a/rtl/ring_bridge.sv
+++ b/rtl/ring_bridge.sv
@@ -25,17 +25,24 @@ module ring_bridge (
   input  logic [4:0]  core_status,  // {no_table, malformed, next_valid, current_valid, current_half}
   input  logic        build_done,
   input  logic        swap_done,
+  input  logic        command_dropped,
   input  logic        command_overflow
 );
 
   localparam int ENTRY_BITS = 27;  // {command, row, piece, data}
   localparam int COUNT_BITS = 4;
-  localparam int REPORT_BITS = 6 + 2 * COUNT_BITS;
+  localparam int STATE_BITS = 6;  // {command_overflow, core_status}
 
   localparam logic [2:0] COMMAND_BUILD = 3'd1;
   localparam logic [2:0] COMMAND_SWAP = 3'd2;
 
+  localparam logic [8:0] STATUS_CORE_RESET = 9'h080;
+
   logic                    ring_side_rst;
+  logic                    ring_side_rst_q;
+  logic                    core_rst_ring_q;
+  logic                    ring_side_rst_core;
+  logic                    state_source_rst;
   logic                    core_side_rst;
 
   logic [ENTRY_BITS-1:0]   push_entry;
@@ -62,10 +69,7 @@ module ring_bridge (
   logic [COUNT_BITS-1:0]   builds_done_q;
   logic [COUNT_BITS-1:0]   swaps_done_q;
 
-  logic [REPORT_BITS-1:0]  core_report;
-  logic [REPORT_BITS-1:0]  ring_report;
-  logic [4:0]              ring_core_status;
-  logic                    ring_command_overflow;
+  logic [STATE_BITS-1:0]   ring_state;
   logic [COUNT_BITS-1:0]   ring_builds_done;
   logic [COUNT_BITS-1:0]   ring_swaps_done;
 
@@ -74,9 +78,31 @@ module ring_bridge (
   logic [COUNT_BITS-1:0]   swaps_issued_q;
   logic                    push_accept;
 
-  // Either reset clears both sides of the bridge
+  // RESETS
+  // Either reset clears the ring side. The core side enters reset on its own synchronizers,
+  // ahead of the ring side, and leaves it only once the ring side's reset, synchronized back,
+  // has ended. So the FIFO's read side is in reset whenever its write side is, and no command
+  // reaches the core between the clearing of the completion counts and the end of the reset.
   assign ring_side_rst = ring_rst || core_rst_ring;
-  assign core_side_rst = rst || ring_rst_core;
+
+  always_ff @(posedge ring_clk) begin
+    ring_side_rst_q <= ring_side_rst;
+    core_rst_ring_q <= core_rst_ring;
+  end
+
+  synchronizer u_ring_side_rst_sync (
+    .clk (clk),
+    .d   (ring_side_rst_q),
+    .q   (ring_side_rst_core)
+  );
+
+  synchronizer u_core_rst_ring_sync (
+    .clk (clk),
+    .d   (core_rst_ring_q),
+    .q   (state_source_rst)
+  );
+
+  assign core_side_rst = rst || ring_rst_core || ring_side_rst_core;
 
   // RING TO CORE FIFO
   assign push_entry = {(push_data[31:30] == 2'b01), push_data[29:22], push_data[21:20], push_data[15:0]};
@@ -136,7 +162,9 @@ module ring_bridge (
 
   // COMPLETION COUNTS
   // Commands that the sequencer took before a ring reset can finish after it. Their completions
-  // are counted off as stale, so they never clear a pending bit of a later command.
+  // are counted off as stale, so they never clear a pending bit of a later command. A drop is
+  // never stale, because every command taken before the reset was dropped or queued before the
+  // counts were cleared, so a drop after that belongs to a command accepted after the reset.
   assign build_received = cmd_valid && (cmd_code == COMMAND_BUILD);
   assign swap_received = cmd_valid && (cmd_code == COMMAND_SWAP);
   assign builds_in_sequencer_next = builds_in_sequencer_q + COUNT_BITS'(build_received) - COUNT_BITS'(build_done);
@@ -159,24 +187,25 @@ module ring_bridge (
     end
   end
 
+  // The completion counts are cleared only while the ring side holds its issued counts and
+  // its copy of these counts in reset, because a cleared count that reached the ring side
+  // ahead of that would show commands as pending.
   always_ff @(posedge count_clk) begin
-    if (rst) begin
-      stale_builds_q <= '0;
-      stale_swaps_q <= '0;
-      builds_done_q <= '0;
-      swaps_done_q <= '0;
-    end else if (ring_rst_core) begin
+    if (ring_side_rst_core) begin
       stale_builds_q <= builds_in_sequencer_next;
       stale_swaps_q <= swaps_in_sequencer_next;
       builds_done_q <= '0;
       swaps_done_q <= '0;
+    end else if (rst) begin
+      stale_builds_q <= '0;
+      stale_swaps_q <= '0;
     end else begin
-      if (build_done && stale_builds_q != '0) begin
+      if (build_done && !command_dropped && stale_builds_q != '0) begin
         stale_builds_q <= stale_builds_q - 1'b1;
       end else if (build_done) begin
         builds_done_q <= builds_done_q + 1'b1;
       end
-      if (swap_done && stale_swaps_q != '0) begin
+      if (swap_done && !command_dropped && stale_swaps_q != '0) begin
         stale_swaps_q <= stale_swaps_q - 1'b1;
       end else if (swap_done) begin
         swaps_done_q <= swaps_done_q + 1'b1;
@@ -185,24 +214,33 @@ module ring_bridge (
   end
 
   // STATUS TO THE RING
-  assign core_report = {command_overflow, core_status, swaps_done_q, builds_done_q};
-
+  // The core's state and the completion counts cross in two handshakes, each reset in order:
+  // the ring side first, the core side a ring cycle and two core cycles later, and released
+  // in the same order. The state word is reset by the core reset alone, so it keeps crossing
+  // through a ring reset and the first reply after one shows the core's present state.
   status_handshake #(
-    .WIDTH (REPORT_BITS)
+    .WIDTH (STATE_BITS)
   ) u_status (
     .scan_en          (scan_en),
     .source_clk       (clk),
-    .source_rst       (core_side_rst),
-    .source_data      (core_report),
+    .source_rst       (state_source_rst),
+    .source_data      ({command_overflow, core_status}),
     .destination_clk  (ring_clk),
-    .destination_rst  (ring_side_rst),
-    .destination_data (ring_report)
+    .destination_rst  (core_rst_ring),
+    .destination_data (ring_state)
   );
 
-  assign ring_command_overflow = ring_report[REPORT_BITS-1];
-  assign ring_core_status = ring_report[REPORT_BITS-2 -: 5];
-  assign ring_swaps_done = ring_report[2*COUNT_BITS-1 -: COUNT_BITS];
-  assign ring_builds_done = ring_report[COUNT_BITS-1:0];
+  status_handshake #(
+    .WIDTH (2 * COUNT_BITS)
+  ) u_counts (
+    .scan_en          (scan_en),
+    .source_clk       (clk),
+    .source_rst       (ring_side_rst_core),
+    .source_data      ({swaps_done_q, builds_done_q}),
+    .destination_clk  (ring_clk),
+    .destination_rst  (ring_side_rst),
+    .destination_data ({ring_swaps_done, ring_builds_done})
+  );
 
   // PENDING BITS
   // A pending bit is set at the edge that accepts the command and stays set until the core
@@ -226,10 +264,13 @@ module ring_bridge (
     end
   end
 
-  assign status = {ring_command_overflow,
-                   core_rst_ring,
-                   ring_core_status,
-                   swaps_issued_q != ring_swaps_done,
-                   builds_issued_q != ring_builds_done};
+  // core_rst_ring clears the registers behind the other bits only at the next ring edge, so
+  // they are masked while it is high and every reply that shows core_reset shows them zero.
+  assign status = core_rst_ring ? STATUS_CORE_RESET
+                                : {ring_state[STATE_BITS-1],
+                                   1'b0,
+                                   ring_state[STATE_BITS-2:0],
+                                   swaps_issued_q != ring_swaps_done,
+                                   builds_issued_q != ring_builds_done};
 
 endmodule
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index e3bec1b..1cb8040 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -56,6 +56,7 @@ module sequencer
   output logic [4:0]                core_status,
   output logic                      build_done,
   output logic                      swap_done,
+  output logic                      command_dropped,  // the build_done or swap_done of this cycle reports a drop
   output logic                      command_overflow
 );
 
@@ -342,6 +343,7 @@ module sequencer
   logic       build_start_q;
   logic       build_done_q;
   logic       swap_done_q;
+  logic       dropped_q;
   logic       overflow_q;
   logic       control_clk;
 
@@ -364,7 +366,7 @@ module sequencer
   clock_gate u_control_gate (
     .clk         (clk),
     .enable      (cmd_valid || !queue_empty || building_q || build_start_q || build_done_q || swap_done_q
-                  || malformed || no_table || rst),
+                  || dropped_q || malformed || no_table || rst),
     .test_enable (scan_en),
     .gated_clk   (control_clk)
   );
@@ -382,6 +384,7 @@ module sequencer
       build_start_q <= 1'b0;
       build_done_q <= 1'b0;
       swap_done_q <= 1'b0;
+      dropped_q <= 1'b0;
       overflow_q <= 1'b0;
     end else begin
       if (accept_command) begin
@@ -408,6 +411,7 @@ module sequencer
         current_half_q <= !current_half_q;
       end
       swap_done_q <= do_swap || (drop_command && cmd_code == COMMAND_SWAP);
+      dropped_q <= drop_command;
 
       if (malformed) begin
         malformed_q <= 1'b1;
@@ -439,6 +443,7 @@ module sequencer
   assign build_half = build_half_q;
   assign build_done = build_done_q;
   assign swap_done = swap_done_q;
+  assign command_dropped = dropped_q;
   assign command_overflow = overflow_q;
   assign core_status = {no_table_q, malformed_q, half_valid_q[!current_half_q], half_valid_q[current_half_q], current_half_q};
 
diff --git a/rtl/status_handshake.sv b/rtl/status_handshake.sv
index bdbe1c5..2feb73c 100644
--- a/rtl/status_handshake.sv
+++ b/rtl/status_handshake.sv
@@ -54,7 +54,9 @@ module status_handshake #(
 
   // DESTINATION SIDE
   // held_q changes only with request_q and then stays put until the acknowledge returns,
-  // so it is stable for two destination clocks before it is sampled.
+  // so it is stable for two destination clocks before it is sampled. The source reset also
+  // clears it, so source_rst must act only while destination_rst holds this side in reset,
+  // and destination_rst must last until request_sync shows the cleared request.
   synchronizer u_request_sync (
     .clk (destination_clk),
     .d   (request_q),
diff --git a/rtl/trellis_optimizer.sv b/rtl/trellis_optimizer.sv
index 2bcaedd..d78bb32 100644
--- a/rtl/trellis_optimizer.sv
+++ b/rtl/trellis_optimizer.sv
@@ -171,6 +171,7 @@ module trellis_optimizer (
   logic [4:0]                core_status;
   logic                      build_done;
   logic                      swap_done;
+  logic                      command_dropped;
   logic                      command_overflow;
 
   sequencer u_sequencer (
@@ -214,6 +215,7 @@ module trellis_optimizer (
     .core_status        (core_status),
     .build_done         (build_done),
     .swap_done          (swap_done),
+    .command_dropped    (command_dropped),
     .command_overflow   (command_overflow)
   );
 
@@ -423,6 +425,7 @@ module trellis_optimizer (
     .core_status      (core_status),
     .build_done       (build_done),
     .swap_done        (swap_done),
+    .command_dropped  (command_dropped),
     .command_overflow (command_overflow)
   );
 
