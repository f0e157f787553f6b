diff --git a/rtl/clock_control.sv b/rtl/clock_control.sv
index a291250..a40cb34 100644
--- a/rtl/clock_control.sv
+++ b/rtl/clock_control.sv
@@ -60,6 +60,7 @@ module clock_control #(
   // Event flops of the units, for the counter gate
   input  logic [EVENTS-1:0]     event_next,
   input  logic [EVENTS-1:0]     event_now,
+  input  logic                  counter_write,
 
   // Transfers between the clocks
   output logic                  ctrl_phase,
@@ -271,10 +272,11 @@ module clock_control #(
     .gated_clk (control_clk)
   );
 
-  // Opened by a core flop: events of the last two core cycles
+  // Opened by a core flop for the events of the last two core cycles, and
+  // by a write that clears a counter in the cycle in which it acts
   clock_gate u_gate_counter (
     .clk       (ctrl_clk),
-    .enable    (count_enable_q),
+    .enable    (count_enable_q | counter_write),
     .test_mode (test_mode),
     .gated_clk (counter_clk)
   );
diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index e893294..1861071 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -52,6 +52,7 @@ module control_regs
   input  logic [EVENTS-1:0] event_now,
   input  logic [EVENTS-1:0] event_last,
 
+  output logic              counter_write,
   output logic              wake
 );
 
@@ -252,7 +253,19 @@ module control_regs
   // Event counters
   // ---------------------------------------------------------------------------
 
-  logic [31:0] counter_q [EVENTS];
+  logic [31:0]       counter_q [EVENTS];
+  logic [EVENTS-1:0] counter_clear;
+
+  // A write to a counter clears it, and the events of the clearing cycle
+  // are counted after the clear
+
+  always_comb begin
+    for (int i = 0; i < EVENTS; i++) begin
+      counter_clear[i] = write_act & (write_address_q == ADDRESS_COUNTERS + 10'(i));
+    end
+  end
+
+  assign counter_write = |counter_clear;
 
   // Each core event is seen once: in the second core cycle of the control
   // cycle directly, and in the first through its delayed copy
@@ -260,6 +273,8 @@ module control_regs
     for (int i = 0; i < EVENTS; i++) begin
       if (!reset_n) begin
         counter_q[i] <= 32'd0;
+      end else if (counter_clear[i]) begin
+        counter_q[i] <= 32'(event_now[i]) + 32'(event_last[i]);
       end else begin
         counter_q[i] <= counter_q[i] + 32'(event_now[i]) + 32'(event_last[i]);
       end
diff --git a/rtl/ferret_iser.sv b/rtl/ferret_iser.sv
index 040f4c1..9bbc79b 100644
--- a/rtl/ferret_iser.sv
+++ b/rtl/ferret_iser.sv
@@ -101,6 +101,7 @@ module ferret_iser
   logic [SEGMENTERS-1:0] segmenter_clk;
   logic                  control_clk;
   logic                  counter_clk;
+  logic                  counter_write;
 
   // Port registers
   logic                  rx_tready_q;
@@ -337,6 +338,7 @@ module ferret_iser
     .counter_clk           (counter_clk),
     .event_next            (event_next),
     .event_now             (event_now),
+    .counter_write         (counter_write),
     .ctrl_phase            (ctrl_phase),
     .epoch                 (epoch)
   );
@@ -661,6 +663,7 @@ module ferret_iser
     .result_outstanding (op_result_outstanding),
     .event_now          (event_now),
     .event_last         (event_last),
+    .counter_write      (counter_write),
     .wake               (wake_control)
   );
 
