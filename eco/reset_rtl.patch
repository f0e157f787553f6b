diff --git a/rtl/clock_control.sv b/rtl/clock_control.sv
index a40cb34..a1ff610 100644
--- a/rtl/clock_control.sv
+++ b/rtl/clock_control.sv
@@ -12,10 +12,9 @@ module clock_control #(
   input  logic                  ctrl_rst_n,
   input  logic                  test_mode,
 
-  // Synchronized resets: for the ports, and a registered copy for the logic
+  // Registered resets: for the port masks, and for the logic
   output logic                  core_port_reset_n,
   output logic                  ctrl_port_reset_n,
-  output logic                  ctrl_reset_n,
   output logic                  core_logic_reset_n,
   output logic                  ctrl_logic_reset_n,
   output logic                  core_in_reset,
@@ -72,21 +71,20 @@ module clock_control #(
   // ---------------------------------------------------------------------------
 
   logic core_reset_n;
+  logic ctrl_reset_n;
 
   reset_sync u_core_reset_sync (
     .clk          (core_clk),
     .reset_n      (core_rst_n),
     .test_mode    (test_mode),
-    .sync_reset_n (core_reset_n),
-    .port_reset_n (core_port_reset_n)
+    .sync_reset_n (core_reset_n)
   );
 
   reset_sync u_ctrl_reset_sync (
     .clk          (ctrl_clk),
     .reset_n      (ctrl_rst_n),
     .test_mode    (test_mode),
-    .sync_reset_n (ctrl_reset_n),
-    .port_reset_n (ctrl_port_reset_n)
+    .sync_reset_n (ctrl_reset_n)
   );
 
   // ---------------------------------------------------------------------------
@@ -94,6 +92,7 @@ module clock_control #(
   // ---------------------------------------------------------------------------
 
   logic                  core_reset_q;
+  logic                  core_reset_last_q;
   logic                  rx_beat_q;
   logic                  tc_beat_q;
   logic                  cs_beat_q;
@@ -131,10 +130,11 @@ module clock_control #(
   assign cs_final_transfer = cs_transfer & cs_final;
 
   // Every gate is held open while its domain is in reset, so the synchronous
-  // reset reaches every register behind it; the registered reset keeps the
-  // synchronizer output off these flops
+  // reset reaches every register behind it. core_reset_q is the only core
+  // flop that samples the synchronizer output.
   always_ff @(posedge core_clk) begin
     core_reset_q              <= core_resetting;
+    core_reset_last_q         <= core_reset_q;
     rx_beat_q                 <= rx_transfer;
     tc_beat_q                 <= tc_transfer;
     cs_beat_q                 <= cs_transfer;
@@ -146,7 +146,7 @@ module clock_control #(
     command_queue_enable_q    <= core_reset_q | wake_command_queue | tc_last_transfer;
     segmenter_enable_q        <= {SEGMENTERS{core_reset_q}} | wake_segmenter;
     count_enable_q            <= ctrl_reset_q | (|event_next) | (|event_now);
-    epoch_enable_q            <= core_resetting | core_reset_q | reset_seen_q | ctrl_reset_q;
+    epoch_enable_q            <= core_reset_q | reset_seen_q | ctrl_reset_q;
     phase_seen_q              <= ctrl_toggle_q;
   end
 
@@ -155,9 +155,11 @@ module clock_control #(
   assign tc_beat       = tc_beat_q;
   assign cs_beat       = cs_beat_q;
 
-  // The logic takes its synchronous reset one edge later, through a flop, so
-  // the synchronizer output drives only the port gates and stays fast
+  // The logic and the port masks take the reset one edge after the
+  // synchronizer, from the same flop. The masks skip the test mode mux, which
+  // would put the reset tree on the output paths.
   assign core_logic_reset_n = test_mode ? core_reset_n : !core_reset_q;
+  assign core_port_reset_n  = !core_reset_q;
 
   // A core cycle ends on a ctrl_clk edge when the control toggle has not
   // moved since the start of the cycle
@@ -256,6 +258,7 @@ module clock_control #(
   end
 
   assign ctrl_logic_reset_n = test_mode ? ctrl_reset_n : !ctrl_reset_q;
+  assign ctrl_port_reset_n  = !ctrl_reset_q;
 
   always_ff @(posedge ctrl_clk) begin
     if (ctrl_reset_q) begin
@@ -295,12 +298,14 @@ module clock_control #(
   logic [3:0] epoch_q;
 
   // The epoch has no reset of its own: a core reset alone advances it, and
-  // both resets together clear it
+  // both resets together clear it. At each ctrl_clk edge ctrl_reset_q and
+  // core_reset_last_q both hold their reset as it stood at the previous
+  // ctrl_clk edge, so only resets that were active at one edge clear it.
   always_ff @(posedge epoch_clk) begin
-    reset_seen_q <= core_reset_q;
-    if (core_reset_q && ctrl_reset_q) begin
+    reset_seen_q <= core_reset_last_q;
+    if (core_reset_last_q && ctrl_reset_q) begin
       epoch_q <= 4'd0;
-    end else if (core_reset_q && !reset_seen_q) begin
+    end else if (core_reset_last_q && !reset_seen_q) begin
       epoch_q <= epoch_q + 4'd1;
     end
   end
diff --git a/rtl/command_queue.sv b/rtl/command_queue.sv
index ced2efc..df8e3f4 100644
--- a/rtl/command_queue.sv
+++ b/rtl/command_queue.sv
@@ -270,22 +270,27 @@ module command_queue (
   // Transfers on cq_
   // ---------------------------------------------------------------------------
 
+  // Notices are counted from cq_tvalid as the port shows it, behind the
+  // registered reset. The delayed copy has no reset, so a notice taken at the
+  // last edge before the reset acts is still counted.
   assign descriptor_taken  = cq_tvalid_q & cq_tready & !out_notice_q;
-  assign notice_taken_next = cq_tvalid_q & cq_tready & out_notice_q;
+  assign notice_taken_next = cq_tvalid_q & reset_n & cq_tready & out_notice_q;
   assign notice_taken_soon = cq_tvalid_q & out_notice_q;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       notice_taken       <= 1'b0;
       descriptor_taken_q <= 1'b0;
-      event_last         <= 1'b0;
     end else begin
       notice_taken       <= notice_taken_next;
       descriptor_taken_q <= descriptor_taken;
-      event_last         <= notice_taken;
     end
   end
 
+  always_ff @(posedge clk) begin
+    event_last <= notice_taken;
+  end
+
   always_ff @(posedge clk) begin
     if (notice_taken_next) begin
       notice_taken_slot <= out_slot_q;
diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index 1861071..0e21f06 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -195,10 +195,11 @@ module control_regs
   // ---------------------------------------------------------------------------
 
   // The operation is copied when it starts, so later writes to the staging
-  // registers do not reach it
+  // registers do not reach it. A core reset that meets the result drops the
+  // operation, so a dropped read leaves the read-back registers as they were.
   assign op_start  = command_write & !command_refused;
   assign op_drop   = op_busy_q & core_in_reset;
-  assign op_finish = op_busy_q & !op_request_q & op_done;
+  assign op_finish = op_busy_q & !op_request_q & op_done & !core_in_reset;
 
   assign op_request_next = !op_drop & ((op_request_q & !op_taken) | op_start);
   assign op_busy_next    = !op_drop & ((op_busy_q & !op_finish) | op_start);
diff --git a/rtl/ferret_iser.sv b/rtl/ferret_iser.sv
index 9bbc79b..c8cd30a 100644
--- a/rtl/ferret_iser.sv
+++ b/rtl/ferret_iser.sv
@@ -80,7 +80,6 @@ module ferret_iser
   // Clocks and resets
   logic                  core_port_reset_n;
   logic                  ctrl_port_reset_n;
-  logic                  ctrl_reset_n;
   logic                  core_logic_reset_n;
   logic                  ctrl_logic_reset_n;
   logic                  core_in_reset;
@@ -246,8 +245,8 @@ module ferret_iser
   // Ports
   // ---------------------------------------------------------------------------
 
-  // No port takes or offers a transfer while its domain is in reset, from the
-  // asynchronous assertion on
+  // The masks are flops of each port's own clock, set at the first edge after
+  // the assertion, when the logic behind the port takes its reset too
   assign rx_tready    = rx_tready_q & core_port_reset_n;
   assign tc_tready    = tc_tready_q & core_port_reset_n;
   assign cs_tready    = cs_tready_q & core_port_reset_n;
@@ -301,7 +300,6 @@ module ferret_iser
     .test_mode             (test_mode),
     .core_port_reset_n     (core_port_reset_n),
     .ctrl_port_reset_n     (ctrl_port_reset_n),
-    .ctrl_reset_n          (ctrl_reset_n),
     .core_logic_reset_n    (core_logic_reset_n),
     .ctrl_logic_reset_n    (ctrl_logic_reset_n),
     .core_in_reset         (core_in_reset),
@@ -389,7 +387,7 @@ module ferret_iser
     .memory_clk            (core_clk),
     .test_mode             (test_mode),
     .reset_n               (core_logic_reset_n),
-    .ctrl_reset_n          (ctrl_reset_n),
+    .ctrl_reset_n          (ctrl_logic_reset_n),
     .ctrl_phase            (ctrl_phase),
     .response_request      (session_request),
     .response_session      (session_index),
diff --git a/rtl/reset_sync.sv b/rtl/reset_sync.sv
index abdf85b..e1bc861 100644
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -6,8 +6,7 @@ module reset_sync (
   input  logic clk,
   input  logic reset_n,
   input  logic test_mode,
-  output logic sync_reset_n,
-  output logic port_reset_n
+  output logic sync_reset_n
 );
 
   logic first_qn;
@@ -31,9 +30,7 @@ module reset_sync (
     .CLK    (clk)
   );
 
-  // The logic takes the port reset in test mode; the port gates take the
-  // synchronizer output alone, which keeps a mux off their path
+  // Test mode takes the port reset past both stages
   assign sync_reset_n = test_mode ? reset_n : second_qn;
-  assign port_reset_n = second_qn;
 
 endmodule
diff --git a/rtl/response_builder.sv b/rtl/response_builder.sv
index 1fd96ba..99ef136 100644
--- a/rtl/response_builder.sv
+++ b/rtl/response_builder.sv
@@ -321,19 +321,24 @@ module response_builder (
   // Slot release and events
   // ---------------------------------------------------------------------------
 
-  assign sent_next = rs_tvalid_q & rs_tready & out_last_q;
+  // Taken from rs_tvalid as the port shows it, behind the registered reset.
+  // The delayed copy has no reset, so a last beat taken at the last edge
+  // before the reset acts is still counted.
+  assign sent_next = rs_tvalid_q & reset_n & rs_tready & out_last_q;
   assign sent_soon = rs_tvalid_q & out_last_q;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      sent       <= 1'b0;
-      event_last <= 1'b0;
+      sent <= 1'b0;
     end else begin
-      sent       <= sent_next;
-      event_last <= sent;
+      sent <= sent_next;
     end
   end
 
+  always_ff @(posedge clk) begin
+    event_last <= sent;
+  end
+
   always_ff @(posedge clk) begin
     if (sent_next) begin
       sent_slot <= out_slot_q;
diff --git a/rtl/seq_window.sv b/rtl/seq_window.sv
index 9af4e44..15c30f6 100644
--- a/rtl/seq_window.sv
+++ b/rtl/seq_window.sv
@@ -66,17 +66,18 @@ module seq_window (
   logic [5:0] select_session;
 
   // A control operation is taken only in a core cycle that ends on a
-  // ctrl_clk edge, so the control domain sees the take exactly once
+  // ctrl_clk edge, so the control domain sees the take exactly once. Both
+  // resets come registered, and the session follows the grants, so a request
+  // that is not taken never chooses the entry.
   assign response_grant = response_request;
   assign op_taken       = op_request & ctrl_phase & ctrl_reset_n & reset_n & !response_request;
   assign window_grant   = window_request & !response_request & !op_taken;
   assign select_valid   = response_grant | op_taken | window_grant;
 
-  // The session is chosen by the requests alone; the grants only qualify it
   always_comb begin
-    if (response_request) begin
+    if (response_grant) begin
       select_session = response_session;
-    end else if (op_request && ctrl_phase) begin
+    end else if (op_taken) begin
       select_session = op_session;
     end else begin
       select_session = window_session;
diff --git a/rtl/wr_arbiter.sv b/rtl/wr_arbiter.sv
index 84ebc10..aa208ea 100644
--- a/rtl/wr_arbiter.sv
+++ b/rtl/wr_arbiter.sv
@@ -119,18 +119,23 @@ module wr_arbiter #(
     field_address
   };
 
-  assign event_next = wr_tvalid_q & wr_tready;
+  // Counted from wr_tvalid as the port shows it, behind the registered reset.
+  // The delayed copy has no reset, so a transfer at the last edge before the
+  // reset acts is still counted.
+  assign event_next = wr_tvalid_q & reset_n & wr_tready;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      event_now  <= 1'b0;
-      event_last <= 1'b0;
+      event_now <= 1'b0;
     end else begin
-      event_now  <= event_next;
-      event_last <= event_now;
+      event_now <= event_next;
     end
   end
 
+  always_ff @(posedge clk) begin
+    event_last <= event_now;
+  end
+
   // Wake terms are kept free of wr_tready
   assign wake = wr_tvalid_q | skid_valid_q | accept | event_now;
 
