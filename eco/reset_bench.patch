--- a/tb/iser_bench_pkg.sv
+++ b/tb/iser_bench_pkg.sv
@@ -42,6 +42,22 @@
   localparam int RESET_CTRL = 2;
   localparam int RESET_BOTH = 3;
 
+  // Port states in which a reset between two edges is asserted
+  localparam int WHEN_ANY       = 0;
+  localparam int WHEN_WR        = 1;
+  localparam int WHEN_RS_LAST   = 2;
+  localparam int WHEN_CQ_NOTICE = 3;
+  localparam int WHEN_CQ        = 4;
+  localparam int WHEN_RS        = 5;
+  localparam int WHEN_RX_READY  = 6;
+  localparam int WHEN_TC_READY  = 7;
+  localparam int WHEN_CS_READY  = 8;
+  localparam int WHEN_AWREADY   = 9;
+  localparam int WHEN_WREADY    = 10;
+  localparam int WHEN_ARREADY   = 11;
+  localparam int WHEN_BVALID    = 12;
+  localparam int WHEN_RVALID    = 13;
+
   // A beat with a follow-up has its second beat offered right after it is
   // taken, so that a stray start or final status meets a known slot state.
   typedef struct {
@@ -245,6 +261,45 @@
     int            resets_done;
     bit            outputs_defined;
 
+    // A reset asserted between two edges. The bench arms it, the module
+    // asserts it sub_offset of a period after an edge at which the port
+    // state sub_when holds, and the bench takes it at the next edge.
+    int            sub_arm_kind;
+    longint        sub_arm_at;
+    int            sub_arm_parity;
+    real           sub_arm_offset;
+    int            sub_arm_when;
+    int            sub_kind;
+    real           sub_offset;
+    int            sub_when;
+    int            sub_fired;
+    real           sub_fired_ns;
+    longint        sub_taken_t;
+    bit            sub_resample;
+
+    // Each release is applied this fraction of a period after its edge
+    real           release_offset;
+
+    // The module fails every handshake output that moves off its own edge
+    bit            watch_edges;
+
+    // A reset placed from the later transfer of a write to write_arm_addr,
+    // write_arm_delay edges on and write_arm_offset of a period after that
+    bit            write_arm;
+    bit [11:0]     write_arm_addr;
+    int            write_arm_kind;
+    int            write_arm_delay;
+    real           write_arm_offset;
+    longint        write_arm_t;
+    longint        reset_at;
+    int            reset_at_kind;
+
+    // A beat of the receive stream held back, and offered from
+    // rx_release_delay edges after that later transfer
+    int            rx_hold_beat;
+    longint        rx_hold_until;
+    int            rx_release_delay;
+
     // Protocol state of the outputs
     bit            p_wr_valid;
     bit            p_wr_taken;
@@ -1014,13 +1069,54 @@
         arm_clear_at = -1;
       end
 
+      // Reset asserted since the last edge
+      if (sub_fired != 0) begin
+        kind |= sub_fired;
+        sub_taken_t = now;
+        sub_fired = 0;
+      end
+
+      // Later transfer of the armed write
+      if (write_arm && mw_taken_t == now && mw_addr[11:2] == write_arm_addr[11:2]) begin
+        write_arm = 0;
+        write_arm_t = now;
+        if (rx_release_delay >= 0)
+          rx_hold_until = now + rx_release_delay;
+        if (write_arm_offset == 0.0) begin
+          reset_at = now + write_arm_delay;
+          reset_at_kind = write_arm_kind;
+        end else begin
+          sub_arm_at = now + write_arm_delay;
+          sub_arm_offset = write_arm_offset;
+          sub_arm_when = WHEN_ANY;
+          sub_arm_parity = -1;
+          sub_arm_kind = write_arm_kind;
+        end
+      end
+      if (reset_at_kind != 0 && now >= reset_at) begin
+        kind |= reset_at_kind;
+        reset_at_kind = 0;
+      end
+
       if (kind != 0)
         assert_resets(kind);
 
+      // Read by the module after this edge
+      sub_kind = 0;
+      if (sub_arm_kind != 0 && now >= sub_arm_at && (sub_arm_parity < 0 || sub_arm_parity == int'(now[0]))) begin
+        sub_kind = sub_arm_kind;
+        sub_offset = sub_arm_offset;
+        sub_when = sub_arm_when;
+      end
+
       d_core_rst_n = (core_reset_left == 0);
       d_ctrl_rst_n = (ctrl_reset_left == 0);
     endfunction
 
+    function bit rx_held();
+      return rx_hold_beat >= 0 && rx_beat == rx_hold_beat && now < rx_hold_until;
+    endfunction
+
     // --------------------------------------------------------------------------
     // Drive values for the next cycle
     // --------------------------------------------------------------------------
@@ -1043,7 +1139,7 @@
         d_rx_tvalid = 0;
       end else if (rx_presenting) begin
         d_rx_tvalid = 1;
-      end else if (rx_queue.size() > 0 && !chance(rx_gap_pct)) begin
+      end else if (rx_queue.size() > 0 && !rx_held() && !chance(rx_gap_pct)) begin
         head = rx_queue[0];
         d_rx_tvalid = 1;
         d_rx_tdata = head.data[rx_beat];
@@ -1691,6 +1787,13 @@
       tp_err_rate = 0;
       tp_err_armed = 0;
       axil_ready_pct = 100;
+      sub_arm_kind = 0;
+      sub_arm_parity = -1;
+      release_offset = 0.0;
+      write_arm = 0;
+      reset_at_kind = 0;
+      rx_hold_beat = -1;
+      rx_release_delay = -1;
     endfunction
 
     function void use_sessions(int first, int count);
@@ -1779,6 +1882,15 @@
       arm_cmd_at = -1;
       resets_done = 0;
       outputs_defined = 0;
+      sub_arm_at = 0;
+      sub_kind = 0;
+      sub_fired = 0;
+      sub_taken_t = -1;
+      sub_resample = 0;
+      watch_edges = 0;
+      write_arm_t = -1;
+      reset_at = 0;
+      rx_hold_until = 0;
       p_wr_valid = 0;
       p_wr_taken = 0;
       p_wr_data = 0;
--- a/tb/iser_runs_pkg.sv
+++ b/tb/iser_runs_pkg.sv
@@ -2244,6 +2244,597 @@
     endtask
 
     // --------------------------------------------------------------------------
+    // Resets between two edges
+    // --------------------------------------------------------------------------
+
+    // Arms a reset that the module asserts offset of a core period after
+    // the first edge of the given parity (or any, -1) at which the port
+    // state holds, and waits until the bench has taken it at the next edge
+    task reset_between(int kind, real offset, int when, int parity, int limit, string what);
+      int start_resets;
+      int n;
+      start_resets = resets_done;
+      sub_arm_at = now + 1;
+      sub_arm_offset = offset;
+      sub_arm_when = when;
+      sub_arm_parity = parity;
+      sub_arm_kind = kind;
+      n = 0;
+      while (resets_done == start_resets) begin
+        @(core_tick);
+        n++;
+        if (n > limit) begin
+          sub_arm_kind = 0;
+          abort_run($sformatf("bench: %s not seen within %0d cycles", what, limit));
+          return;
+        end
+      end
+    endtask
+
+    task clean_core_reset();
+      request_reset(RESET_CORE, -1);
+      wait_reset_end();
+      cycles(20);
+    endtask
+
+    task wait_reset_taken(int start_resets, int limit, string what);
+      int n;
+      n = 0;
+      while (resets_done == start_resets) begin
+        @(core_tick);
+        n++;
+        if (n > limit) begin
+          abort_run($sformatf("bench: no reset %s", what));
+          return;
+        end
+      end
+    endtask
+
+    // --------------------------------------------------------------------------
+    // reset_control_op_window
+    // --------------------------------------------------------------------------
+
+    localparam int WINDOW_A = 9;
+    localparam int WINDOW_B = 41;
+
+    // A no-data command on A, CmdSN 1000, whose beat 2 is taken beat_delay
+    // edges after the later transfer (X) of a SESSION_CMD write of op on B.
+    // A control reset is asserted reset_delay edges and offset of a period
+    // after X, before the write acts. The command must be accepted against
+    // A, and B must hold its state unless the operation took effect whole.
+    task op_window_point(int op, bit same_state, int beat_delay, int reset_delay, real offset);
+      bit [31:0] stat_a;
+      bit [31:0] b_exp;
+      bit [31:0] b_stat;
+      bit [31:0] status;
+      bit [31:0] open_lo;
+      bit [31:0] open_hi;
+      bit [1:0]  resp;
+      bit        aborted;
+      bit        b_open;
+      int        start_resets;
+      int        n;
+      int        latency;
+      longint    start_t;
+      string     point;
+      string     answer;
+      string     b_state;
+      point = $sformatf("SESSION_CMD %0d on B, control reset at X+%0d+%0.2f, beat 2 at X+%0d", op, reset_delay,
+                        offset, beat_delay);
+      if (same_state)
+        point = {point, ", B in the state of A"};
+
+      // A open; B open, or closed for an open
+      clean_core_reset();
+      stat_a = $urandom;
+      open_session(WINDOW_A, 32'd1000, 32'd1250, stat_a);
+      b_exp = same_state ? 32'd1000 : 32'd5000;
+      b_stat = same_state ? stat_a : $urandom;
+      if (op == 1) begin
+        reg_write(A_STAGE_EXP, b_exp);
+        reg_write(A_STAGE_MAX, b_exp + 250);
+        reg_write(A_STAGE_STAT, b_stat);
+      end else begin
+        open_session(WINDOW_B, b_exp, b_exp + 250, b_stat);
+      end
+      reg_write(A_SEL, WINDOW_B);
+
+      // Edges from a write request on a ctrl_clk edge to its later transfer
+      while (now[0] != 0)
+        @(core_tick);
+      start_t = now;
+      reg_write(A_ID, 32'h0);
+      latency = int'(mw_taken_t - start_t);
+
+      // Beats 0 and 1 taken, beat 2 held until X is known. A beat at X or
+      // earlier is offered from the X that the latency gives.
+      rx_hold_beat = 2;
+      rx_hold_until = now + 100000;
+      rx_release_delay = beat_delay - 1;
+      send(command(WINDOW_A, KIND_NODATA, 0, ANSWER_FINAL, 8'h00, RX_ACCEPTED));
+      n = 0;
+      while (rx_beat != 2) begin
+        @(core_tick);
+        n++;
+        if (n > 200) begin
+          abort_run("bench: beats 0 and 1 of the command not taken");
+          return;
+        end
+      end
+
+      // The operation and the control reset
+      while (now[0] != 0)
+        @(core_tick);
+      start_t = now;
+      if (beat_delay < 1) begin
+        rx_release_delay = -1;
+        rx_hold_until = start_t + latency + beat_delay - 1;
+      end
+      start_resets = resets_done;
+      write_arm_addr = A_CMD;
+      write_arm_kind = RESET_CTRL;
+      write_arm_delay = reset_delay;
+      write_arm_offset = offset;
+      write_arm = 1;
+      axil_write(A_CMD, op, resp, aborted);
+      wait_reset_taken(start_resets, 100, "after SESSION_CMD");
+      n = 0;
+      while (rx_queue.size() > 0 && n <= 100) begin
+        @(core_tick);
+        n++;
+      end
+      rx_hold_beat = -1;
+      if (write_arm_t != start_t + latency)
+        bench_fail($sformatf("bench: %s: X at %0d edges from the request, %0d expected", point, write_arm_t - start_t, latency));
+      if (sub_taken_t != write_arm_t + reset_delay + 1)
+        bench_fail($sformatf("bench: %s: control reset taken at X+%0d", point, sub_taken_t - write_arm_t));
+      if (rx_last_t != write_arm_t + beat_delay)
+        bench_fail($sformatf("bench: %s: beat 2 taken at X+%0d", point, rx_last_t - write_arm_t));
+      answer = $sformatf("answered %0b", resp);
+      if (aborted)
+        answer = "abandoned";
+      $display("NOTE %s: %s: write %s, reset asserted at %0.3f ns", test_name, point, answer, sub_fired_ns);
+
+      // Descriptor and response of the command
+      n = 0;
+      while (model.expect_cmd.size() > 0 && n <= 300) begin
+        @(core_tick);
+        n++;
+      end
+      if (model.expect_cmd.size() > 0) begin
+        bench_fail($sformatf("%s: command on A with CmdSN 1000 taken at the ports, but no descriptor on cq_ within 300 cycles", point));
+        return;
+      end
+      wait_quiet(2000, point);
+      wait_reset_end();
+      cycles(12);
+
+      // STATUS and read-back cleared by the control reset
+      read_status(status);
+      if (status[10:8] != 0 || status[7:4] != model.epoch)
+        bench_fail($sformatf("%s: STATUS %08h after the control reset, expected epoch %0d and no operation bits", point, status, model.epoch));
+      check_readback();
+
+      // B's operation is dropped, or took effect whole
+      reg_read(A_OPEN_LO, open_lo);
+      reg_read(A_OPEN_HI, open_hi);
+      b_open = open_hi[WINDOW_B - 32];
+      if (op == 1 && b_open)
+        model.adopt_open(WINDOW_B, b_exp, b_exp + 250, b_stat);
+      if (op == 2 && !b_open)
+        model.s_open[WINDOW_B] = 0;
+      b_state = "closed";
+      if (b_open)
+        b_state = "open";
+      $display("NOTE %s: %s: B %s after the reset", test_name, point, b_state);
+      if (open_lo != model.open_flags(0) || open_hi != model.open_flags(1))
+        bench_fail($sformatf("%s: OPEN_LO %08h OPEN_HI %08h, expected %08h %08h", point, open_lo, open_hi,
+                             model.open_flags(0), model.open_flags(1)));
+
+      // A advanced by its command, B unchanged
+      session_cmd(3, WINDOW_A);
+      if (b_open)
+        session_cmd(3, WINDOW_B);
+      if (same_state) begin
+        session_cmd(2, WINDOW_A);
+        check_flags();
+      end
+    endtask
+
+    task run_reset_control_op_window();
+      real offsets[2] = '{0.25, 0.75};
+      int  beat_delays[4] = '{0, 1, 3, 4};
+      watchdog_limit = 60000;
+      cp_delay_min = 2;
+      cp_delay_max = 6;
+
+      // Read, open and close on B, with the reset in the core cycle after X
+      // and one cycle later
+      for (int op = 3; op >= 1; op--)
+        for (int delay = 0; delay < 2; delay++)
+          foreach (offsets[i])
+            op_window_point(op, 0, 2, delay, offsets[i]);
+
+      // Beat 2 at other edges around X
+      foreach (beat_delays[i])
+        op_window_point(3, 0, beat_delays[i], 0, 0.5);
+
+      // B with the state of A
+      for (int delay = 0; delay < 2; delay++)
+        op_window_point(3, 1, 2, delay, 0.5);
+    endtask
+
+    // --------------------------------------------------------------------------
+    // reset_epoch_after_control
+    // --------------------------------------------------------------------------
+
+    localparam int EPOCH_SESSION = 17;
+
+    // A control reset alone, then a core reset asserted delay edges and
+    // offset of a period after the edge E at which the control domain
+    // leaves reset. The core reset is alone, so the epoch goes from e to
+    // e + 1.
+    task epoch_point(int e, int delay, real offset);
+      bit [31:0] status;
+      longint    leave;
+      int        start_resets;
+      string     point;
+      point = $sformatf("epoch %0d, core reset at E+%0d+%0.2f", e, delay, offset);
+
+      // Epoch e: both resets, then e core resets alone
+      request_reset(RESET_BOTH, -1);
+      wait_reset_end();
+      cycles(8);
+      for (int i = 0; i < e; i++) begin
+        request_reset(RESET_CORE, -1);
+        wait_reset_end();
+        cycles(4);
+      end
+      cycles(20);
+      read_status(status);
+      if (status[7:4] != e || model.epoch != e)
+        bench_fail($sformatf("%s: STATUS %08h before the control reset, model epoch %0d", point, status, model.epoch));
+
+      // Control reset alone. The port rises after edge R, so the second
+      // ctrl_clk edge after it is E.
+      request_reset(RESET_CTRL, -1);
+      wait_reset_end();
+      leave = ctrl_release_t + (ctrl_release_t[0] ? 4 : 3);
+      start_resets = resets_done;
+      sub_arm_at = leave + delay;
+      sub_arm_offset = offset;
+      sub_arm_when = WHEN_ANY;
+      sub_arm_parity = -1;
+      sub_arm_kind = RESET_CORE;
+      wait_reset_taken(start_resets, 40, "after the control reset");
+      if (sub_taken_t != leave + delay + 1)
+        bench_fail($sformatf("bench: %s: core reset taken at E+%0d", point, sub_taken_t - leave));
+      wait_reset_end();
+      cycles(20);
+
+      read_status(status);
+      $display("NOTE %s: %s: STATUS.epoch %0d after the core reset, expected %0d", test_name, point, status[7:4], model.epoch);
+      if (model.epoch != 4'(e + 1))
+        bench_fail($sformatf("bench: %s: model epoch %0d", point, model.epoch));
+      if (status[7:4] != 4'(e + 1) || status[0] || status[8]) begin
+        bench_fail($sformatf("%s: STATUS %08h, expected epoch %0d with core_reset and op_busy clear", point, status, e + 1));
+        return;
+      end
+
+      // The next command carries the epoch
+      open_random(EPOCH_SESSION, 32);
+      send(command(EPOCH_SESSION, KIND_READ, 256, ANSWER_START, 0, RX_ACCEPTED));
+      wait_quiet(2000, point);
+    endtask
+
+    task run_reset_epoch_after_control();
+      real offsets[2] = '{0.25, 0.75};
+      int  epochs[2] = '{0, 5};
+      watchdog_limit = 60000;
+      foreach (epochs[i])
+        for (int delay = 0; delay <= 5; delay++)
+          foreach (offsets[j])
+            epoch_point(epochs[i], delay, offsets[j]);
+    endtask
+
+    // --------------------------------------------------------------------------
+    // reset_outputs_on_clock
+    // --------------------------------------------------------------------------
+
+    localparam int EDGE_SESSIONS = 8;
+
+    function string port_name(int when);
+      case (when)
+        WHEN_CQ:       return "cq_tvalid";
+        WHEN_CS_READY: return "cs_tready";
+        WHEN_RX_READY: return "rx_tready";
+        WHEN_TC_READY: return "tc_tready";
+        WHEN_WR:       return "wr_tvalid";
+        WHEN_RS:       return "rs_tvalid";
+        WHEN_AWREADY:  return "axil_awready";
+        WHEN_WREADY:   return "axil_wready";
+        WHEN_ARREADY:  return "axil_arready";
+        WHEN_BVALID:   return "axil_bvalid";
+        WHEN_RVALID:   return "axil_rvalid";
+        default:       return "no output";
+      endcase
+    endfunction
+
+    task edge_traffic();
+      for (int s = 0; s < EDGE_SESSIONS; s++)
+        if (!model.s_open[s])
+          open_random(s, 32);
+      deliver_stale();
+      use_sessions(0, EDGE_SESSIONS);
+      gen_next_t = now;
+      gen_on = 1;
+    endtask
+
+    // A core reset while a core output is 1, asserted and released between
+    // edges; the module's watch fails any output that moves off its edge
+    task core_edge_point(int when, string name, real offset, int parity, real release_fraction);
+      int errors;
+      edge_traffic();
+      cycles(60);
+      errors = model.errors;
+      release_offset = release_fraction;
+      reset_between(RESET_CORE, offset, when, parity, 4000, $sformatf("%s at 1", name));
+      gen_on = 0;
+      wait_reset_end();
+      cycles(4);
+      release_offset = 0.0;
+      cycles(16);
+      $display("NOTE %s: core reset with %s at 1, asserted at %0.3f ns (%0.2f), released %0.2f after its edge: %0d outputs off their edge",
+               test_name, name, sub_fired_ns, offset, release_fraction, model.errors - errors);
+    endtask
+
+    // A control reset while a control port output is 1. The port's ready
+    // outputs rise for one control cycle after a request, and its valid
+    // outputs stay up while the master holds its ready low.
+    task ctrl_edge_point(int when, string name, real offset, int parity, real release_fraction);
+      int        errors;
+      int        start_resets;
+      bit [31:0] value;
+      bit [1:0]  resp;
+      bit        aborted;
+      edge_traffic();
+      cycles(20);
+      start_resets = resets_done;
+      errors = model.errors;
+      release_offset = release_fraction;
+      axil_ready_pct = (when == WHEN_BVALID || when == WHEN_RVALID) ? 0 : 100;
+      fork
+        reset_between(RESET_CTRL, offset, when, parity, 2000, $sformatf("%s at 1", name));
+        while (resets_done == start_resets && !finished) begin
+          if (when == WHEN_ARREADY || when == WHEN_RVALID)
+            axil_read(A_ID, value, resp, aborted);
+          else
+            axil_write(A_STAGE_STAT, $urandom, resp, aborted);
+        end
+      join
+      axil_ready_pct = 100;
+      wait_reset_end();
+      cycles(4);
+      release_offset = 0.0;
+      cycles(16);
+      gen_on = 0;
+      $display("NOTE %s: control reset with %s at 1, asserted at %0.3f ns (%0.2f), released %0.2f after its edge: %0d outputs off their edge",
+               test_name, name, sub_fired_ns, offset, release_fraction, model.errors - errors);
+    endtask
+
+    task run_reset_outputs_on_clock();
+      real   offsets[5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
+      real   releases[4] = '{0.2, 0.4, 0.6, 0.8};
+      int    core_whens[6] = '{WHEN_CQ, WHEN_CS_READY, WHEN_RX_READY, WHEN_TC_READY, WHEN_WR, WHEN_RS};
+      int    ctrl_whens[5] = '{WHEN_AWREADY, WHEN_WREADY, WHEN_ARREADY, WHEN_BVALID, WHEN_RVALID};
+      int    point;
+      watchdog_limit = 60000;
+      tp_lat_min = 4;
+      tp_lat_max = 24;
+      cp_delay_min = 1;
+      cp_delay_max = 6;
+      gen_interval = 4;
+      gen_sizes.push_back(4096);
+      gen_sizes.push_back(16384);
+
+      watch_edges = 1;
+
+      // Three offsets for each output, on both phases of ctrl_clk
+      point = 0;
+      for (int j = 0; j < 3; j++) begin
+        foreach (core_whens[i]) begin
+          core_edge_point(core_whens[i], port_name(core_whens[i]), offsets[(i + j) % 5], point % 2, releases[point % 4]);
+          point++;
+        end
+        foreach (ctrl_whens[i]) begin
+          ctrl_edge_point(ctrl_whens[i], port_name(ctrl_whens[i]), offsets[(i + j) % 5], point % 2, releases[point % 4]);
+          point++;
+        end
+      end
+
+      // Both together while work requests are offered
+      for (int j = 0; j < 2; j++) begin
+        edge_traffic();
+        cycles(60);
+        release_offset = releases[j + 1];
+        reset_between(RESET_BOTH, offsets[2 * j + 1], WHEN_WR, j, 4000, "wr_tvalid at 1 for both resets");
+        gen_on = 0;
+        wait_reset_end();
+        cycles(4);
+        release_offset = 0.0;
+        cycles(16);
+      end
+      gen_on = 0;
+    endtask
+
+    // --------------------------------------------------------------------------
+    // reset_counters_masked_beat
+    // --------------------------------------------------------------------------
+
+    localparam int MASK_SESSIONS = 4;
+
+    // A core reset asserted between edges while a beat is offered with its
+    // ready at 1. The counter must rise by the transfers taken at the port;
+    // the rise is measured, so that one miss does not carry to later points.
+    task masked_beat_point(int kind, int when, string offered, real offset, int parity);
+      bit [31:0] before_value;
+      bit [31:0] after_value;
+      longint    before_count;
+      longint    taken;
+      string     point;
+      point = $sformatf("core reset %0.2f of a period after an edge of parity %0d with %s offered", offset, parity, offered);
+
+      gen_on = 0;
+      wait_quiet(8000, point);
+      reg_read(counter_addr(kind), before_value);
+      if (!model.counter_exact(kind)) begin
+        bench_fail($sformatf("bench: %s: %s is %0d to %0d in the model", point, counter_name(kind),
+                             model.cnt_low[kind], model.cnt_high[kind]));
+        return;
+      end
+      before_count = model.cnt_low[kind];
+
+      for (int s = 0; s < MASK_SESSIONS; s++)
+        if (!model.s_open[s])
+          open_random(s, 32);
+      use_sessions(0, MASK_SESSIONS);
+      gen_next_t = now;
+      gen_on = 1;
+      cycles(80);
+      reset_between(RESET_CORE, offset, when, parity, 4000, $sformatf("%s offered", offered));
+      gen_on = 0;
+      wait_reset_end();
+      cycles(24);
+
+      reg_read(counter_addr(kind), after_value);
+      taken = model.cnt_low[kind] - before_count;
+      $display("NOTE %s: %s: %s rose by %0d, %0d taken at the port", test_name, point, counter_name(kind),
+               after_value - before_value, taken);
+      if (!model.counter_exact(kind))
+        bench_fail($sformatf("bench: %s: %s is %0d to %0d in the model", point, counter_name(kind),
+                             model.cnt_low[kind], model.cnt_high[kind]));
+      else if (longint'(after_value - before_value) != taken)
+        bench_fail($sformatf("%s: %s rose by %0d, but %0d were taken at the port", point, counter_name(kind),
+                             after_value - before_value, taken));
+    endtask
+
+    task run_reset_counters_masked_beat();
+      real offsets[5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
+      watchdog_limit = 60000;
+      tp_lat_min = 4;
+      tp_lat_max = 16;
+      cp_delay_min = 1;
+      cp_delay_max = 4;
+      gen_interval = 4;
+
+      // Work requests: long tasks, so that wr_tvalid stays up
+      gen_sizes.delete();
+      gen_sizes.push_back(65536);
+      foreach (offsets[i])
+        for (int parity = 0; parity < 2; parity++)
+          masked_beat_point(CNT_WR_ISSUED, WHEN_WR, "a work request", offsets[i], parity);
+
+      // Responses: no-data commands answered at once
+      gen_nodata_pct = 100;
+      foreach (offsets[i])
+        for (int parity = 0; parity < 2; parity++)
+          masked_beat_point(CNT_RESP_SENT, WHEN_RS_LAST, "the last beat of a response", offsets[i], parity);
+
+      // Notices: short reads and writes
+      gen_nodata_pct = 0;
+      gen_sizes.delete();
+      gen_sizes.push_back(256);
+      foreach (offsets[i])
+        for (int parity = 0; parity < 2; parity++)
+          masked_beat_point(CNT_NOTICE_SENT, WHEN_CQ_NOTICE, "a notice", offsets[i], parity);
+    endtask
+
+    // --------------------------------------------------------------------------
+    // reset_readback_dropped
+    // --------------------------------------------------------------------------
+
+    localparam int READBACK_O = 12;
+    localparam int READBACK_S = 50;
+
+    // A read operation of S that acts at edge A, two edges after the later
+    // transfer of its write, with a core reset quarter / 4 core cycles after
+    // A. The operation is either dropped, with the read-back registers as
+    // they were, or done, with S's values.
+    task readback_point(int quarter, inout string outcomes);
+      bit [31:0] status;
+      bit [31:0] value;
+      bit [31:0] o_values[4];
+      bit [31:0] s_values[4];
+      bit [31:0] rb[4];
+      bit [11:0] rb_addr[4] = '{A_RB_EXP, A_RB_MAX, A_RB_STAT, A_RB_OUT};
+      bit [1:0]  resp;
+      bit        aborted;
+      bit        dropped;
+      int        start_resets;
+      longint    taken_t;
+      real       offset;
+      string     point;
+      offset = real'(quarter % 4) / 4.0;
+      point = $sformatf("core reset %0.2f cycles after the read of S acts", real'(quarter) / 4.0);
+
+      // O and S open, the read-back registers holding O
+      clean_core_reset();
+      open_session(READBACK_O, 32'h1111_0002, 32'h1111_0002 + 31, $urandom);
+      open_session(READBACK_S, 32'h3333_0002, 32'h3333_0002 + 31, $urandom);
+      session_cmd(3, READBACK_O);
+      o_values = '{model.rb_exp, model.rb_max, model.rb_stat, 32'(model.rb_outstanding)};
+      s_values = '{model.s_exp[READBACK_S], model.s_max[READBACK_S], model.s_stat[READBACK_S], 32'h0};
+      reg_write(A_SEL, READBACK_S);
+
+      // The read of S and the core reset
+      start_resets = resets_done;
+      write_arm_addr = A_CMD;
+      write_arm_kind = RESET_CORE;
+      write_arm_delay = 2 + quarter / 4;
+      write_arm_offset = offset;
+      write_arm = 1;
+      axil_write(A_CMD, 32'd3, resp, aborted);
+      if (aborted)
+        bench_fail($sformatf("%s: SESSION_CMD abandoned", point));
+      else if (resp != 2'b00)
+        bench_fail($sformatf("%s: SESSION_CMD answered %0b", point, resp));
+      wait_reset_taken(start_resets, 100, "after SESSION_CMD");
+      taken_t = (offset == 0.0) ? core_reset_t : sub_taken_t - 1;
+      if (taken_t != write_arm_t + 2 + quarter / 4)
+        bench_fail($sformatf("bench: %s: reset at edge A+%0d", point, taken_t - write_arm_t - 2));
+
+      wait_op(status);
+      foreach (rb_addr[i])
+        reg_read(rb_addr[i], rb[i]);
+      dropped = status[10];
+      outcomes = {outcomes, $sformatf(" %0d", dropped)};
+      $display("NOTE %s: %s: STATUS %08h, RB %08h %08h %08h %08h", test_name, point, status, rb[0], rb[1], rb[2], rb[3]);
+      if (status[9])
+        bench_fail($sformatf("%s: op_failed set (STATUS %08h)", point, status));
+      if (dropped && rb != o_values)
+        bench_fail($sformatf("%s: op_dropped 1, but RB_EXPCMDSN reads %08h, expected O's %08h unchanged", point, rb[0], o_values[0]));
+      if (!dropped && rb != s_values)
+        bench_fail($sformatf("%s: op_dropped 0, but RB_EXPCMDSN reads %08h, expected S's %08h", point, rb[0], s_values[0]));
+
+      // The model follows the outcome
+      model.rb_exp = rb[0];
+      model.rb_max = rb[1];
+      model.rb_stat = rb[2];
+      model.rb_outstanding = rb[3][9:0];
+      wait_reset_end();
+      cycles(20);
+    endtask
+
+    task run_reset_readback_dropped();
+      string outcomes;
+      watchdog_limit = 60000;
+      outcomes = "";
+      for (int quarter = 0; quarter <= 24; quarter++)
+        readback_point(quarter, outcomes);
+      $display("NOTE %s: op_dropped for resets 0 to 6 cycles after the read acts, in quarters:%s", test_name, outcomes);
+    endtask
+
+    // --------------------------------------------------------------------------
     // Start and end
     // --------------------------------------------------------------------------
 
@@ -2284,6 +2875,11 @@
         "counter_clear_idle":              run_counter_clear_idle();
         "counter_clear_core_reset":        run_counter_clear_core_reset();
         "counter_clear_twice":             run_counter_clear_twice();
+        "reset_control_op_window":         run_reset_control_op_window();
+        "reset_epoch_after_control":       run_reset_epoch_after_control();
+        "reset_outputs_on_clock":          run_reset_outputs_on_clock();
+        "reset_counters_masked_beat":      run_reset_counters_masked_beat();
+        "reset_readback_dropped":          run_reset_readback_dropped();
         default:                           abort_run($sformatf("unknown test %s", test_name));
       endcase
 
--- a/tb/ferret_iser_tb.sv
+++ b/tb/ferret_iser_tb.sv
@@ -5,6 +5,7 @@
 
 module ferret_iser_tb;
 
+  import iser_bench_pkg::*;
   import iser_runs_pkg::*;
 
   // --------------------------------------------------------------------------
@@ -15,6 +16,9 @@
   logic   ctrl_clk;
   longint edge_count;
   real    period_ns;
+  real    core_edge_ns;
+  real    ctrl_edge_ns;
+  real    sample_wait_ns;
 
   // One process makes both clocks, so their rising edges coincide
   initial begin : clocks
@@ -27,9 +31,15 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     half_high = period_ns / 2.0;
     half_low = period_ns - half_high;
+    sample_wait_ns = half_low - 0.002;
+    core_edge_ns = 0.0;
+    ctrl_edge_ns = 0.0;
     #(half_low);
     forever begin
       edge_count = edge_count + 1;
+      core_edge_ns = $realtime;
+      if (edge_count[0])
+        ctrl_edge_ns = $realtime;
       core_clk = 1'b1;
       ctrl_clk = edge_count[0];
       #(half_high);
@@ -183,8 +193,22 @@
   always @(posedge core_clk) begin
     if (bench != null) begin
       bench.edge_step(edge_count);
-      core_rst_n   <= bench.core_rst_n;
-      ctrl_rst_n   <= bench.ctrl_rst_n;
+      if (bench.release_offset > 0.0 && bench.core_rst_n && !core_rst_n)
+        fork
+          release_later(1'b1, bench.release_offset);
+        join_none
+      else
+        core_rst_n <= bench.core_rst_n;
+      if (bench.release_offset > 0.0 && bench.ctrl_rst_n && !ctrl_rst_n)
+        fork
+          release_later(1'b0, bench.release_offset);
+        join_none
+      else
+        ctrl_rst_n <= bench.ctrl_rst_n;
+      if (bench.sub_kind != 0)
+        fork
+          sub_cycle_reset(bench, bench.sub_kind, bench.sub_offset, bench.sub_when);
+        join_none
       rx_tvalid    <= bench.rx_tvalid;
       rx_tdata     <= bench.rx_tdata;
       rx_tkeep     <= bench.rx_tkeep;
@@ -210,6 +234,111 @@
   end
 
   // --------------------------------------------------------------------------
+  // Resets between two edges
+  // --------------------------------------------------------------------------
+
+  function automatic bit port_state(int when);
+    case (when)
+      WHEN_ANY:       return 1'b1;
+      WHEN_WR:        return wr_tvalid === 1'b1;
+      WHEN_RS_LAST:   return rs_tvalid === 1'b1 && rs_tlast === 1'b1;
+      WHEN_CQ_NOTICE: return cq_tvalid === 1'b1 && cq_tdata[1:0] === 2'd1;
+      WHEN_CQ:        return cq_tvalid === 1'b1;
+      WHEN_RS:        return rs_tvalid === 1'b1;
+      WHEN_RX_READY:  return rx_tready === 1'b1;
+      WHEN_TC_READY:  return tc_tready === 1'b1;
+      WHEN_CS_READY:  return cs_tready === 1'b1;
+      WHEN_AWREADY:   return axil_awready === 1'b1;
+      WHEN_WREADY:    return axil_wready === 1'b1;
+      WHEN_ARREADY:   return axil_arready === 1'b1;
+      WHEN_BVALID:    return axil_bvalid === 1'b1;
+      WHEN_RVALID:    return axil_rvalid === 1'b1;
+      default:        return 1'b0;
+    endcase
+  endfunction
+
+  task automatic sub_cycle_reset(iser_runs target, int kind, real offset, int when);
+    #(offset * period_ns);
+    if (target.sub_arm_kind == 0 || !port_state(when))
+      return;
+    if (kind & RESET_CORE)
+      core_rst_n = 1'b0;
+    if (kind & RESET_CTRL)
+      ctrl_rst_n = 1'b0;
+    target.sub_arm_kind = 0;
+    target.sub_fired = kind;
+    target.sub_fired_ns = $realtime;
+    target.sub_resample = 1;
+  endtask
+
+  task automatic release_later(bit core, real offset);
+    #(offset * period_ns);
+    if (core)
+      core_rst_n = 1'b1;
+    else
+      ctrl_rst_n = 1'b1;
+  endtask
+
+  // An output that a reset moved after the falling edge is sampled again
+  // just before the rising edge
+  always @(negedge core_clk) begin
+    #(sample_wait_ns);
+    if (bench != null && bench.sub_resample) begin
+      bench.sub_resample = 0;
+      bench.s_rx_tready = rx_tready;
+      bench.s_wr_tvalid = wr_tvalid;
+      bench.s_wr_tdata  = wr_tdata;
+      bench.s_tc_tready = tc_tready;
+      bench.s_rs_tvalid = rs_tvalid;
+      bench.s_rs_tdata  = rs_tdata;
+      bench.s_rs_tkeep  = rs_tkeep;
+      bench.s_rs_tlast  = rs_tlast;
+      bench.s_rs_tuser  = rs_tuser;
+      bench.s_cq_tvalid = cq_tvalid;
+      bench.s_cq_tdata  = cq_tdata;
+      bench.s_cs_tready = cs_tready;
+      bench.s_awready   = axil_awready;
+      bench.s_wready    = axil_wready;
+      bench.s_bvalid    = axil_bvalid;
+      bench.s_bresp     = axil_bresp;
+      bench.s_arready   = axil_arready;
+      bench.s_rvalid    = axil_rvalid;
+      bench.s_rdata     = axil_rdata;
+      bench.s_rresp     = axil_rresp;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Handshake outputs move only at a rising edge of their own clock
+  // --------------------------------------------------------------------------
+
+  function automatic void watch_edge(string name, bit control);
+    real   edge_ns;
+    string clock_name;
+    edge_ns = core_edge_ns;
+    clock_name = "core_clk";
+    if (control) begin
+      edge_ns = ctrl_edge_ns;
+      clock_name = "ctrl_clk";
+    end
+    if (bench != null && bench.watch_edges && !bench.finished && $realtime != edge_ns)
+      bench.bench_fail($sformatf("%s changed at %0.3f ns, %0.3f ns after the last %s edge", name, $realtime,
+                                 $realtime - edge_ns, clock_name));
+  endfunction
+
+  always @(rx_tready)    watch_edge("rx_tready", 1'b0);
+  always @(wr_tvalid)    watch_edge("wr_tvalid", 1'b0);
+  always @(tc_tready)    watch_edge("tc_tready", 1'b0);
+  always @(rs_tvalid)    watch_edge("rs_tvalid", 1'b0);
+  always @(cq_tvalid)    watch_edge("cq_tvalid", 1'b0);
+  always @(cs_tready)    watch_edge("cs_tready", 1'b0);
+  always @(axil_awready) watch_edge("axil_awready", 1'b1);
+  always @(axil_wready)  watch_edge("axil_wready", 1'b1);
+  always @(axil_bvalid)  watch_edge("axil_bvalid", 1'b1);
+  always @(axil_arready) watch_edge("axil_arready", 1'b1);
+  always @(axil_rvalid)  watch_edge("axil_rvalid", 1'b1);
+
+  // --------------------------------------------------------------------------
   // Start
   // --------------------------------------------------------------------------
 
