`timescale 1ns/1ps
// ============================================================================
// iser_runs_pkg.sv -- FERRET-ISER testbench runs
// ============================================================================

package iser_runs_pkg;

  import iser_ref_model_pkg::*;
  import iser_bench_pkg::*;

  class iser_runs extends iser_bench;

    // --------------------------------------------------------------------------
    // Shared pieces
    // --------------------------------------------------------------------------

    function bit [31:0] wr_id_of(bit [3:0] epoch, int slot, bit last, int index);
      return {6'h0, epoch, 9'(slot), last, 12'(index)};
    endfunction

    function void inject_report(longint due, bit error, bit [31:0] wr_id);
      tc_report_t r;
      r.due = due;
      r.data = {junk ? 31'($urandom) : 31'h0, error, wr_id};
      tc_extra.push_back(r);
    endfunction

    function void inject_status(longint due, bit [127:0] data);
      cs_item_t it;
      it.due = due;
      it.data = data;
      it.has_follow = 0;
      it.follow = 0;
      cs_pending.push_back(it);
    endfunction

    task wait_answered(iser_task tk, int limit);
      int n;
      n = 0;
      while (!tk.answered) begin
        @(core_tick);
        n++;
        if (n > limit) begin
          abort_run($sformatf("ITT %08h never ends", tk.itt));
          return;
        end
      end
    endtask

    task open_random(int s, int window);
      bit [31:0] e;
      e = $urandom;
      open_session(s, e, e + window - 1, $urandom);
    endtask

    task print_window_figures(string edge_name);
      $display("FIGURE %s_ns %0d", edge_name, longint'($realtime));
    endtask

    // --------------------------------------------------------------------------
    // Workloads
    // --------------------------------------------------------------------------

    task run_workload_full();
      watchdog_limit = 49999;
      open_sessions(0, 64, 32);
      use_sessions(0, 64);
      gen_interval = 8;
      gen_read_pct = 50;
      print_window_figures("load_start");
      run_generator(40000);
      print_window_figures("load_end");
      wait_quiet(4000, "workload_full drain");
      session_cmd(3, 0);
      session_cmd(3, 63);
    endtask

    task run_workload_quarter();
      watchdog_limit = 49999;
      open_sessions(0, 8, 32);
      use_sessions(0, 8);
      gen_interval = 32;
      gen_read_pct = 100;
      print_window_figures("load_start");
      run_generator(44000);
      print_window_figures("load_end");
      wait_quiet(4000, "workload_quarter drain");
      session_cmd(3, 1);
    endtask

    // Sessions open, no commands, and the control port polled
    task run_workload_idle();
      longint stop;
      int     polls;
      watchdog_limit = 49999;
      open_sessions(0, 64, 32);
      cycles(64);
      print_window_figures("load_start");
      stop = now + 44000;
      polls = 0;
      while (now < stop) begin
        reg_expect(A_STATUS, status_value(0, op_failed_seen, op_dropped_seen), "STATUS");
        reg_expect(A_OPEN_LO, model.open_flags(0), "OPEN_LO");
        reg_expect(A_OPEN_HI, model.open_flags(1), "OPEN_HI");
        polls += 3;
      end
      print_window_figures("load_end");
      reg_expect(A_CLOSING_LO, 32'h0, "CLOSING_LO");
      reg_expect(A_CLOSING_HI, 32'h0, "CLOSING_HI");
      $display("NOTE workload_idle: %0d register reads", polls);
    endtask

    // --------------------------------------------------------------------------
    // Throughput and latency
    // --------------------------------------------------------------------------

    // Commands back to back on 64 sessions, counted over 4,000 cycles from
    // 1,000 cycles after the first descriptor
    task command_rate();
      int start_count;
      int end_count;
      open_sessions(0, 64, 64);
      use_sessions(0, 64);
      gen_interval = 0;
      gen_read_pct = 50;
      cp_delay_min = 1;
      cp_delay_max = 2;
      tp_lat_min = 8;
      tp_lat_max = 24;
      gen_next_t = now;
      gen_on = 1;
      while (cq_cmd_count == 0)
        @(core_tick);
      cycles(1000);
      start_count = cq_cmd_count;
      cycles(4000);
      end_count = cq_cmd_count;
      gen_on = 0;
      print_figure("cmd_per_kcycle", real'(end_count - start_count) / 4.0);
    endtask

    // 64 KB reads and writes on the same 64 sessions, which keep their
    // window of 64 places, counted over 4,000 cycles from 1,000 cycles after
    // the first work request of this phase
    task work_request_rate();
      use_sessions(0, 64);
      gen_sizes.delete();
      gen_sizes.push_back(65536);
      gen_interval = 12;
      gen_read_pct = 50;
      cp_delay_min = 1;
      cp_delay_max = 2;
      tp_lat_min = 32;
      tp_lat_max = 96;
      wr_first_t = -1;
      wr_window_count = 0;
      gen_next_t = now;
      gen_on = 1;
      while (wr_first_t < 0)
        @(core_tick);
      wr_window_start = wr_first_t + 1000;
      wr_window_end = wr_window_start + 4000;
      while (now < wr_window_end)
        @(core_tick);
      gen_on = 0;
      print_figure("wr_per_kcycle", real'(wr_window_count) / 4.0);
    endtask

    // One task at a time on session 4, reopened with a window of 64
    task response_latency();
      int kind;
      int length;
      int answer;
      bit [7:0] status;
      session_cmd(2, 4);
      open_session(4, 32'h8000_0000, 32'h8000_003F, 32'h0);
      cp_delay_min = 1;
      cp_delay_max = 12;
      tp_lat_min = 3;
      tp_lat_max = 40;

      // The figure must come from uncontended tasks alone, so the responses
      // of the rate phases are left out of it
      model.max_latency = 0;
      model.max_latency_tc = 0;
      model.max_latency_cs = 0;
      model.latency_samples = 0;

      for (int i = 0; i < 48; i++) begin
        answer = ANSWER_START;
        status = 8'h00;
        case (i % 8)
          0: begin kind = KIND_READ;   length = 256;   end
          1: begin kind = KIND_WRITE;  length = 256;   end
          2: begin kind = KIND_READ;   length = 8192;  end
          3: begin kind = KIND_WRITE;  length = 12288; end
          4: begin kind = KIND_NODATA; length = 0;     answer = ANSWER_FINAL; end
          5: begin kind = KIND_NODATA; length = 0;     answer = ANSWER_FINAL; status = 8'h02; end
          6: begin kind = KIND_READ;   length = 4096;  answer = ANSWER_FINAL; status = 8'h02; end
          default: begin kind = KIND_WRITE; length = 65536; end
        endcase
        send(command(4, kind, length, answer, status, RX_ACCEPTED));
        wait_quiet(5000, "latency");
        cycles(rand_range(0, 3));
      end
      print_figure("response_latency_cycles", model.max_latency);
      $display("NOTE latency: largest %0d cycles after a last report, %0d after a final status, %0d responses",
               model.max_latency_tc, model.max_latency_cs, model.latency_samples);
      if (model.max_latency > 9)
        $display("NOTE latency: above the 9-cycle bound of the specification");
    endtask

    // Each phase starts from the run's defaults with no work left, and its
    // counters are checked before the next one begins
    task run_throughput();
      watchdog_limit = 45000;
      command_rate();
      wait_quiet(8000, "command rate drain");
      check_counters("command rate");

      set_defaults();
      work_request_rate();
      wait_quiet(8000, "work request rate drain");
      check_counters("work request rate");

      set_defaults();
      response_latency();
    endtask

    // --------------------------------------------------------------------------
    // Window edge cases and registers
    // --------------------------------------------------------------------------

    task register_checks();
      bit [11:0] unlisted[$] = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h02C, 12'h050, 12'h0FC, 12'h124,
                                 12'h200, 12'h7FC, 12'hFFC};
      reg_expect(A_ID, ID_VALUE, "ID");
      reg_expect(A_STATUS, status_value(0, 0, 0), "STATUS");

      // Read-write registers, strobes and low address bits ignored
      reg_write(A_SEL, 32'hFFFF_FFFF);
      reg_expect(A_SEL, 32'h0000_003F, "SESSION_SEL");
      reg_write(A_STAGE_EXP, 32'hA5A5_0001, 2'b00, 1);
      reg_write(A_STAGE_MAX, 32'h5A5A_0002, 2'b00, 2);
      reg_write(A_STAGE_STAT | 12'h3, 32'h1234_0003, 2'b00, 0, 4'h0);
      reg_expect(A_STAGE_EXP | 12'h1, 32'hA5A5_0001, "STAGE_EXPCMDSN");
      reg_expect(A_STAGE_MAX | 12'h2, 32'h5A5A_0002, "STAGE_MAXCMDSN");
      reg_expect(A_STAGE_STAT, 32'h1234_0003, "STAGE_STATSN");

      // Unlisted addresses and read-only registers
      foreach (unlisted[i])
        reg_expect(unlisted[i], 32'h0, "unlisted address");
      reg_write(12'h050, 32'hFFFF_FFFF);
      reg_expect(12'h050, 32'h0, "unlisted address after a write");
      reg_write(A_ID, 32'h0);
      reg_expect(A_ID, ID_VALUE, "ID after a write");
      reg_write(A_OPEN_LO, 32'hFFFF_FFFF);
      reg_expect(A_OPEN_LO, model.open_flags(0), "OPEN_LO after a write");
      reg_write(A_RB_EXP, 32'h1234_5678);
      reg_expect(A_RB_EXP, model.rb_exp, "RB_EXPCMDSN after a write");
      reg_write(A_COUNTERS + 12'h10, 32'h0000_FFFF);

      // SESSION_CMD values that do nothing
      reg_write(A_CMD, 32'h0);
      reg_expect(A_STATUS, status_value(0, 0, 0), "STATUS after SESSION_CMD 0");
      reg_write(A_CMD, 32'hFFFF_FFFC);
      reg_expect(A_STATUS, status_value(0, 0, 0), "STATUS after SESSION_CMD with [1:0] = 0");
      reg_write(A_SEL, 32'h0);
    endtask

    task run_window();
      bit [31:0] base;
      bit [1:0]  resp;
      bit        aborted;
      bit [31:0] status;
      watchdog_limit = 45000;
      wr_ready_pct = 70;
      rs_ready_pct = 70;
      cq_ready_pct = 70;
      rx_gap_pct = 20;
      tc_gap_pct = 20;
      cs_gap_pct = 10;
      axil_ready_pct = 60;
      junk = 1;
      cp_delay_min = 2;
      cp_delay_max = 60;

      register_checks();

      // Wrap-around across 2^32 up to and beyond MaxCmdSN
      open_session(5, 32'hFFFF_FFF0, 32'h0000_0003, 32'hFFFF_FFFE);
      cp_hold = 1;
      for (int i = 0; i < 20; i++)
        send(command(5, KIND_READ, 256, ANSWER_START, 0, RX_ACCEPTED));
      wait_descriptors(6000);
      send(command(5, KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      send(make_command(5, 32'hFFFF_FFF0, KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      send(make_command(5, 32'h0000_0005, KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      wait_sent(2000);
      session_cmd(3, 5);
      cp_hold = 0;
      cp_release();
      wait_quiet(10000, "wrap-around");
      session_cmd(3, 5);
      send(command(5, KIND_WRITE, 512, ANSWER_START, 0, RX_ACCEPTED));
      wait_quiet(4000, "after wrap-around");

      // A window of size 0
      open_session(6, 32'd100, 32'd99, 32'd7);
      send(command(6, KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      send(make_command(6, 32'd99, KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      wait_sent(2000);

      // MaxCmdSN 2^31 - 1 ahead is inside the window, 2^31 ahead is not
      base = $urandom;
      open_session(7, base, base + 32'h7FFF_FFFF, 32'h0);
      send(command(7, KIND_READ, 256, ANSWER_START, 0, RX_ACCEPTED));
      open_session(8, base, base + 32'h8000_0000, 32'h0);
      send(command(8, KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      send(make_command(8, base + 1, KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      wait_quiet(4000, "half-range window");

      // Serial numbers across 2^31
      open_session(9, 32'h7FFF_FFFE, 32'h8000_0001, 32'h7FFF_FFFF);
      cp_hold = 1;
      for (int i = 0; i < 4; i++)
        send(command(9, KIND_WRITE, 1024, ANSWER_START, 0, RX_ACCEPTED));
      wait_descriptors(4000);
      send(command(9, KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      wait_sent(2000);
      cp_hold = 0;
      cp_release();
      wait_quiet(6000, "across 2^31");

      // A session that was never opened; its read-back gives zeros
      send(make_command(10, 32'h0, KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      wait_sent(2000);
      session_cmd(3, 10);

      // Close with tasks in flight
      open_session(11, 32'h0000_0100, 32'h0000_013F, 32'h0000_0200);
      cp_hold = 1;
      for (int i = 0; i < 3; i++)
        send(command(11, i == 1 ? KIND_NODATA : KIND_READ, 2048, i == 1 ? ANSWER_FINAL : ANSWER_START, 0, RX_ACCEPTED));
      wait_descriptors(4000);
      session_cmd(2, 11);
      check_flags();
      send(command(11, KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      wait_sent(2000);
      session_cmd(2, 11);
      session_cmd(1, 11);
      session_cmd(3, 11);
      cp_hold = 0;
      cp_release();
      wait_quiet(6000, "closing session");
      check_flags();
      session_cmd(2, 11);
      open_session(11, 32'h0000_0500, 32'h0000_0507, 32'h0);
      send(command(11, KIND_READ, 256, ANSWER_START, 0, RX_ACCEPTED));
      wait_quiet(4000, "reopened session");

      // Open on an open session, close on an idle one
      session_cmd(1, 7);
      session_cmd(2, 7);
      send(command(7, KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      wait_sent(2000);
      check_flags();

      // Zero-length and failed commands in a stream of reads on a window of 8
      open_session(12, 32'hFFFF_FFFC, 32'h0000_0003, 32'hFFFF_FFFF);
      use_sessions(12, 1);
      gen_interval = 4;
      gen_read_pct = 100;
      gen_nodata_pct = 25;
      gen_fail_pct = 25;
      gen_limit = 48;
      gen_count = 0;
      run_generator(20000);
      wait_quiet(6000, "mixed stream");
      session_cmd(3, 12);
      send(command(12, KIND_READ, 256, ANSWER_START, 0, RX_ACCEPTED));
      wait_quiet(4000, "after the mixed stream");

      // A second SESSION_CMD while the first may still be busy
      reg_write(A_SEL, 32'd20);
      reg_write(A_CMD, 32'd1);
      axil_write(A_CMD, 32'd2, resp, aborted);
      wait_op(status);
      void'(model.session_op(1, 20));
      if (resp == 2'b00)
        void'(model.session_op(2, 20));
      else if (resp != 2'b10)
        bench_fail($sformatf("second SESSION_CMD answered %0b", resp));
      if (status[9] || status[10])
        bench_fail($sformatf("STATUS %08h after open and close of an idle session", status));
      check_flags();

      // Selection and staging are copied at the SESSION_CMD write
      reg_write(A_STAGE_EXP, 32'h0000_2100);
      reg_write(A_STAGE_MAX, 32'h0000_2107);
      reg_write(A_STAGE_STAT, 32'h0000_3100);
      reg_write(A_SEL, 32'd21);
      reg_write(A_CMD, 32'd1);
      reg_write(A_STAGE_EXP, 32'h0000_5500);
      reg_write(A_STAGE_MAX, 32'h0000_5507);
      reg_write(A_SEL, 32'd22);
      wait_op(status);
      model.adopt_open(21, 32'h0000_2100, 32'h0000_2107, 32'h0000_3100);
      if (status[9] || status[10])
        bench_fail($sformatf("STATUS %08h after an open with staging rewritten", status));
      session_cmd(3, 21);
      session_cmd(3, 22);
      check_flags();
      gen_cmdsn[21] = 32'h0000_2100;
      send(command(21, KIND_READ, 256, ANSWER_START, 0, RX_ACCEPTED));
      wait_quiet(4000, "session opened with staging rewritten");
    endtask

    // --------------------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------------------

    // Accesses that wait for the first cycle after a core reset
    task arm_core_first_access();
      bit [63:0]  report;
      bit [127:0] beat;
      send(make_command(0, gen_cmdsn[0], KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      if (tc_stale.size() > 0)
        report = tc_stale.pop_front();
      else
        report = {31'h0, 1'b0, wr_id_of(model.epoch, 3, 1, 0)};
      inject_report(0, report[32], report[31:0]);
      if (cs_stale.size() > 0)
        beat = cs_stale.pop_front();
      else
        beat = cs_beat(model.epoch, 5, 1, 8'h00, 64'h0);
      inject_status(0, beat);
    endtask

    // Read and write channels both active in the first control cycle after a
    // control reset
    task ctrl_first_access();
      longint    release_edge;
      longint    drive_edge;
      bit [31:0] value;
      bit [1:0]  read_resp;
      bit [1:0]  write_resp;
      bit        read_aborted;
      bit        write_aborted;
      release_edge = ctrl_reset_t + RESET_CYCLES;
      drive_edge = release_edge[0] ? release_edge : release_edge - 1;
      while (edge_count + 1 < drive_edge)
        @(core_tick);
      fork
        axil_read(A_ID, value, read_resp, read_aborted);
        axil_write(A_SEL, 32'd7, write_resp, write_aborted);
      join
      if (read_aborted || write_aborted || read_resp != 2'b00 || write_resp != 2'b00 || value != ID_VALUE)
        bench_fail($sformatf("first control access after reset: ID %08h, answers %0b %0b", value, read_resp, write_resp));
      else
        model.session_sel = 7;
    endtask

    task check_status_low(string when);
      bit [31:0] status;
      read_status(status);
      if (status[0] || status[7:4] != model.epoch || status[8])
        bench_fail($sformatf("%s: STATUS %08h, expected epoch %0d with core_reset and op_busy clear", when, status, model.epoch));
    endtask

    task reopen_traffic_sessions();
      for (int s = 0; s < 16; s++)
        if (!model.s_open[s])
          open_random(s, 32);
    endtask

    task reset_phase(int kind, int parity);
      bit [31:0] status;
      bit [1:0]  resp;
      bit        aborted;
      request_reset(kind, parity);
      if (kind & RESET_CORE)
        arm_core_first_access();
      if (kind == RESET_CORE && parity == 0) begin
        cycles(4);
        read_status(status);
        if (!status[0])
          bench_fail($sformatf("STATUS.core_reset clear during a core reset (%08h)", status));
      end
      if (kind == RESET_CORE && parity == 1) begin
        cycles(4);
        axil_write(A_CMD, 32'd3, resp, aborted);
        if (resp != 2'b10)
          bench_fail($sformatf("SESSION_CMD during a core reset answered %0b", resp));
      end
      if (kind & RESET_CTRL)
        ctrl_first_access();
      wait_reset_end();
      cycles(40);
      check_status_low("after a reset");
      if (kind & RESET_CTRL) begin
        reg_expect(A_SEL, 32'd7, "SESSION_SEL after the first write");
        reg_expect(A_STAGE_EXP, 32'h0, "STAGE_EXPCMDSN after a control reset");
        reg_expect(A_STAGE_MAX, 32'h0, "STAGE_MAXCMDSN after a control reset");
        reg_expect(A_STAGE_STAT, 32'h0, "STAGE_STATSN after a control reset");
        check_readback();
      end
      check_flags();
    endtask

    // A core or control reset in each cycle around a SESSION_CMD handover
    task handover_case(int kind, int offset);
      bit [31:0] e;
      bit [31:0] m;
      bit [31:0] st;
      bit [31:0] status;
      bit [31:0] open_hi;
      bit [1:0]  resp;
      bit        aborted;
      e = $urandom;
      m = e + 9;
      st = $urandom;
      reg_write(A_STAGE_EXP, e);
      reg_write(A_STAGE_MAX, m);
      reg_write(A_STAGE_STAT, st);
      reg_write(A_SEL, 32'd40);
      arm_cmd_offset = offset;
      arm_cmd_at = -1;
      arm_cmd_kind = kind;
      axil_write(A_CMD, 32'd1, resp, aborted);
      while (arm_cmd_kind != 0)
        @(core_tick);
      if (kind & RESET_CORE)
        arm_core_first_access();
      wait_reset_end();
      cycles(40);
      wait_op(status);
      reg_read(A_OPEN_HI, open_hi);
      $display("NOTE resets: reset %0d at %0d cycles after SESSION_CMD: write answer %0b%s, STATUS %08h, OPEN_HI %08h",
               kind, offset, resp, aborted ? " (abandoned)" : "", status, open_hi);
      if (kind & RESET_CORE) begin
        if (open_hi != 0)
          bench_fail($sformatf("session open after a core reset %0d cycles from SESSION_CMD (OPEN_HI %08h)", offset, open_hi));
      end else if (open_hi == 32'h0000_0100) begin
        model.adopt_open(40, e, m, st);
        session_cmd(3, 40);
        session_cmd(2, 40);
      end else if (open_hi != 0) begin
        bench_fail($sformatf("OPEN_HI %08h after a control reset %0d cycles from SESSION_CMD", open_hi, offset));
      end
      check_status_low($sformatf("reset %0d at offset %0d", kind, offset));
    endtask

    task rx_beat_case(int beat);
      if (!model.s_open[0])
        open_random(0, 32);
      arm_rx_beat = beat;
      send(command(0, KIND_READ, 256, ANSWER_START, 0, -1));
      while (arm_rx_beat >= 0)
        @(core_tick);
      arm_core_first_access();
      wait_reset_end();
      cycles(20);
      open_random(0, 32);
      send(command(0, KIND_READ, 256, ANSWER_START, 0, RX_ACCEPTED));
      wait_quiet(4000, "after a reset in a receive packet");
    endtask

    task rs_beat_case(int beat);
      int n;
      if (!model.s_open[0])
        open_random(0, 32);
      n = resets_done;
      arm_rs_beat = beat;
      send(command(0, KIND_READ, 256, ANSWER_START, 0, RX_ACCEPTED));
      while (resets_done == n)
        @(core_tick);
      arm_core_first_access();
      wait_reset_end();
      cycles(20);
      open_random(0, 32);
      send(command(0, KIND_WRITE, 256, ANSWER_START, 0, RX_ACCEPTED));
      wait_quiet(4000, "after a reset in a response");
    endtask

    task traffic_burst(int length);
      gen_next_t = now;
      gen_on = 1;
      cycles(length);
    endtask

    task quiet_point(string what);
      gen_on = 0;
      wait_quiet(8000, what);
      cycles(16);
      check_counters(what);
    endtask

    task run_resets();
      watchdog_limit = 45000;
      cp_delay_min = 2;
      cp_delay_max = 20;
      tp_lat_min = 16;
      tp_lat_max = 80;
      wr_ready_pct = 90;
      rs_ready_pct = 90;
      cq_ready_pct = 90;
      gen_sizes.push_back(4096);
      gen_sizes.push_back(8192);
      gen_interval = 12;
      use_sessions(0, 16);
      open_sessions(0, 16, 32);

      // Core reset alone in mid-traffic, on both phases of ctrl_clk
      traffic_burst(1500);
      gen_on = 0;
      reset_phase(RESET_CORE, 0);
      reopen_traffic_sessions();
      deliver_stale();
      traffic_burst(1200);
      gen_on = 0;
      reset_phase(RESET_CORE, 1);
      reopen_traffic_sessions();
      deliver_stale();
      traffic_burst(1200);
      quiet_point("after core resets");

      // Control reset alone in mid-traffic; the core goes on
      traffic_burst(600);
      reset_phase(RESET_CTRL, 0);
      quiet_point("after a control reset");
      traffic_burst(600);
      reset_phase(RESET_CTRL, 1);
      quiet_point("after a second control reset");

      // Both together; the epoch returns to 0
      traffic_burst(800);
      gen_on = 0;
      reset_phase(RESET_BOTH, 0);
      if (model.epoch != 0)
        bench_fail("bench: epoch not 0 after both resets");
      reopen_traffic_sessions();
      traffic_burst(800);
      quiet_point("after both resets");

      // Resets around a SESSION_CMD handover
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
        for (int offset = 0; offset < 6; offset++)
          handover_case(kind, offset);

      // Core reset after each beat of a receive packet, and in each beat of a
      // response
      for (int beat = 0; beat < 3; beat++)
        rx_beat_case(beat);
      for (int beat = 0; beat < 3; beat++)
        rs_beat_case(beat);

      // Stale reports and statuses against new tasks in the same slots
      reopen_traffic_sessions();
      deliver_stale();
      traffic_burst(1000);
      gen_on = 0;
    endtask

    // --------------------------------------------------------------------------
    // Errors
    // --------------------------------------------------------------------------

    task malformed_cases();
      payload_t p;
      rx_packet pkt;
      for (int v = 0; v < 24; v++) begin
        p = command_payload(gen_cmdsn[0], next_itt, v == 22 ? KIND_WRITE : KIND_READ, 256);
        next_itt = next_itt + 1;
        case (v)
          7:  p = set_byte(p, 0, {4'h0, p[3:0]});
          8:  p = set_byte(p, 0, {4'h2, p[3:0]});
          9:  p = set_byte(p, 28, 8'h41);
          10: p = set_byte(p, 28, 8'h02);
          11: p = set_byte(p, 28, 8'h81);
          12: p = set_byte(p, 29, get_byte(p, 29) & 8'h7F);
          13: p = set_byte(p, 32, 8'h01);
          14: p = set_byte(p, 35, 8'h01);
          15: p = set_byte(p, 33, 8'h01);
          16: begin
            p = set_byte(p, 29, get_byte(p, 29) | 8'h60);
            p = set_byte(p, 0, get_byte(p, 0) | 8'h0C);
          end
          17: begin
            p = set_byte(p, 29, get_byte(p, 29) | 8'h60);
            p = set_be32(p, 48, 32'h0);
          end
          18: p = set_be32(p, 48, 32'h0100_0000);
          19: p = set_be32(p, 48, 32'hFFFF_FFFF);
          20: p = set_byte(p, 29, get_byte(p, 29) & 8'h9F);
          21: p = set_byte(p, 0, get_byte(p, 0) & 8'hFB);
          22: p = set_byte(p, 0, get_byte(p, 0) & 8'hF7);
          default: begin end
        endcase
        pkt = packet_of(p, 0, ANSWER_START, 8'h00, RX_MALFORMED);
        case (v)
          0: begin
            pkt.last[2] = 0;
            pkt.keep[2] = 32'hFFFF_FFFF;
            pkt.data.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
            pkt.keep.push_back(32'h0000_0FFF);
            pkt.last.push_back(1);
            pkt.user.push_back(8'($urandom));
          end
          1: begin
            void'(pkt.data.pop_back());
            void'(pkt.keep.pop_back());
            void'(pkt.last.pop_back());
            void'(pkt.user.pop_back());
            pkt.last[1] = 1;
          end
          2: begin
            for (int b = 0; b < 2; b++) begin
              void'(pkt.data.pop_back());
              void'(pkt.keep.pop_back());
              void'(pkt.last.pop_back());
              void'(pkt.user.pop_back());
            end
            pkt.last[0] = 1;
          end
          3: pkt.keep[0] = 32'h7FFF_FFFF;
          4: pkt.keep[1] = 32'hFFFF_FFFE;
          5: pkt.keep[2] = 32'h0000_FFFF;
          6: pkt.keep[2] = 32'h0000_07FF;
          23: begin
            pkt.last[2] = 0;
            for (int b = 0; b < 2; b++) begin
              pkt.data.push_back({8{$urandom}});
              pkt.keep.push_back(32'hFFFF_FFFF);
              pkt.last.push_back(b == 1);
              pkt.user.push_back(8'($urandom));
            end
          end
          default: begin end
        endcase
        send(pkt);
        send(command(0, KIND_NODATA, 0, ANSWER_FINAL, 8'h00, RX_ACCEPTED));
      end
      wait_quiet(6000, "malformed packets");
    endtask

    // Well-formed commands at the edges of the checks
    task edge_valid_cases();
      payload_t p;
      bit [7:0] flags[4] = '{8'hC0, 8'hA0, 8'h80, 8'hC0};
      bit [7:0] iser[4] = '{8'h10, 8'h10, 8'h13, 8'h1C};
      for (int v = 0; v < 4; v++) begin
        p = command_payload(gen_cmdsn[0], next_itt, v == 3 ? KIND_READ : KIND_NODATA, 8192);
        next_itt = next_itt + 1;
        p = set_byte(p, 29, flags[v] | 8'(v));
        p = set_byte(p, 0, iser[v]);
        send(packet_of(p, 0, v == 3 ? ANSWER_START : ANSWER_FINAL, 8'h00, RX_ACCEPTED));
        gen_cmdsn[0] = gen_cmdsn[0] + 1;
      end
      send(command(0, KIND_READ, 1, ANSWER_START, 0, RX_ACCEPTED));
      send(command(0, KIND_WRITE, 4096, ANSWER_START, 0, RX_ACCEPTED));
      send(command(0, KIND_READ, 4097, ANSWER_START, 0, RX_ACCEPTED));
      send(command(0, KIND_WRITE, 8191, ANSWER_START, 0, RX_ACCEPTED));
      wait_quiet(6000, "edge commands");
    endtask

    task error_completion_cases();
      bit [31:0] itt;

      // An error in the middle of a 64 KB read flushes the session's later work
      tp_err_itt = next_itt;
      tp_err_seq = 3;
      tp_err_armed = 1;
      send(command(1, KIND_READ, 65536, ANSWER_START, 0, RX_ACCEPTED));
      send(command(1, KIND_WRITE, 8192, ANSWER_START, 0, RX_ACCEPTED));
      send(command(1, KIND_READ, 256, ANSWER_START, 0, RX_ACCEPTED));
      send(command(2, KIND_READ, 16384, ANSWER_START, 0, RX_ACCEPTED));
      wait_quiet(6000, "error in a 64 KB read");

      // An error on the only, signaled work request
      tp_err_itt = next_itt;
      tp_err_seq = 0;
      tp_err_armed = 1;
      send(command(2, KIND_WRITE, 256, ANSWER_START, 0, RX_ACCEPTED));
      wait_quiet(4000, "error on a signaled work request");

      // Random errors in traffic
      use_sessions(4, 4);
      gen_sizes.delete();
      gen_sizes.push_back(256);
      gen_sizes.push_back(4096);
      gen_sizes.push_back(16384);
      gen_interval = 16;
      gen_limit = 200;
      gen_count = 0;
      gen_nodata_pct = 10;
      gen_fail_pct = 10;
      tp_err_rate = 300;
      run_generator(8000);
      wait_quiet(8000, "random errors");
      tp_err_rate = 0;
      gen_nodata_pct = 0;
      gen_fail_pct = 0;
    endtask

    // A failed task must not disturb the next task in its slot
    task slot_reuse_case();
      iser_task  first;
      iser_task  second;
      bit [31:0] itt;
      int        slot;
      cycles(32);
      itt = next_itt;
      tp_err_itt = itt;
      tp_err_seq = 1;
      tp_err_armed = 1;
      send(command(3, KIND_READ, 16384, ANSWER_START, 0, RX_ACCEPTED));
      wait_descriptors(2000);
      first = model.by_itt[itt];
      slot = first.slot;
      wait_quiet(4000, "failed task");
      cycles(32);
      itt = next_itt;
      send(command(3, KIND_READ, 256, ANSWER_NONE, 0, RX_ACCEPTED));
      wait_descriptors(2000);
      second = model.by_itt[itt];
      if (second.slot != slot)
        $display("NOTE errors: the next task took slot %0d, not %0d", second.slot, slot);
      inject_report(now, 1, wr_id_of(model.epoch, second.slot, 0, 2));
      inject_report(now + 3, 1, wr_id_of(model.epoch, second.slot, 1, 3));
      cycles(48);
      inject_status(now, cs_beat(model.epoch, second.slot, 0, 8'h00, rand64()));
      wait_quiet(4000, "task after a failed one");
    endtask

    task stale_cases();
      iser_task  tk;
      bit [31:0] itt;
      bit [3:0]  epoch;
      int        slot;
      epoch = model.epoch;

      // Reports and statuses for free slots and old epochs
      inject_report(now + 1, 0, wr_id_of(epoch, 100, 1, 0));
      inject_report(now + 2, 1, wr_id_of(epoch, 101, 0, 5));
      inject_report(now + 3, 0, wr_id_of(epoch + 4'd1, 0, 1, 0));
      inject_status(now + 1, cs_beat(epoch, 200, 0, 8'h00, rand64()));
      inject_status(now + 2, cs_beat(epoch, 201, 1, 8'h02, 64'h0));
      inject_status(now + 3, cs_beat(epoch + 4'd1, 202, 1, 8'h00, 64'h0));
      cycles(60);

      // A 64 KB read answered by hand
      tp_lat_min = 100;
      tp_lat_max = 120;
      itt = next_itt;
      send(command(3, KIND_READ, 65536, ANSWER_NONE, 0, RX_ACCEPTED));
      wait_descriptors(2000);
      tk = model.by_itt[itt];
      slot = tk.slot;
      inject_report(now, 0, wr_id_of(epoch, slot, 1, 15));
      cycles(20);
      inject_status(now, cs_beat(epoch + 4'd3, slot, 0, 8'h00, rand64()));
      cycles(20);
      inject_status(now, cs_beat(epoch, slot, 0, 8'h00, rand64()));
      inject_status(now, cs_beat(epoch, slot, 0, 8'h00, rand64()));
      inject_status(now + 6, cs_beat(epoch, slot, 1, 8'h02, 64'h0));

      // Hold the notice so that the slot stays answered, then repeat its reports
      cq_block = 1;
      wait_answered(tk, 4000);
      cycles(4);
      inject_report(now, 0, wr_id_of(epoch, slot, 1, 15));
      inject_status(now + 1, cs_beat(epoch, slot, 1, 8'h00, 64'h0));
      inject_status(now + 2, cs_beat(epoch, slot, 0, 8'h00, rand64()));
      cycles(80);
      cq_block = 0;
      wait_quiet(4000, "answered slot");
      tp_lat_min = 8;
      tp_lat_max = 40;

      // A start for a no-data command is dropped; its final status is taken
      send(command(3, KIND_NODATA, 0, ANSWER_START_FINAL, 8'h00, RX_ACCEPTED));
      wait_quiet(2000, "no-data start");
    endtask

    task large_cases();
      payload_t p;
      p = command_payload(gen_cmdsn[5], next_itt, KIND_WRITE, 32'h0100_0000);
      next_itt = next_itt + 1;
      send(packet_of(p, 5, ANSWER_START, 8'h00, RX_MALFORMED));
      send(command(5, KIND_WRITE, 16777215, ANSWER_START, 0, RX_ACCEPTED));
      send(command(5, KIND_READ, 1048576, ANSWER_START, 0, RX_ACCEPTED));
      use_sessions(6, 4);
      gen_sizes.delete();
      gen_sizes.push_back(256);
      gen_sizes.push_back(4096);
      gen_sizes.push_back(32768);
      gen_read_pct = 70;
      gen_interval = 64;
      gen_limit = 100;
      gen_count = 0;
      run_generator(7000);
      wait_quiet(20000, "16 MB transfer");
    endtask

    task run_errors();
      watchdog_limit = 45000;
      junk = 1;
      cp_delay_min = 2;
      cp_delay_max = 10;
      tp_lat_min = 8;
      tp_lat_max = 40;
      wr_ready_pct = 80;
      rs_ready_pct = 80;
      cq_ready_pct = 80;
      for (int s = 0; s < 10; s++)
        open_random(s, 64);
      malformed_cases();
      edge_valid_cases();
      error_completion_cases();
      slot_reuse_case();
      stale_cases();
      large_cases();
    endtask

    // --------------------------------------------------------------------------
    // Late and out-of-order command processor
    // --------------------------------------------------------------------------

    task hold_command_queue(int length);
      int finals;
      int responses;
      finals = cs_final_taken;
      responses = model.responses;
      cq_block = 1;
      cycles(length);
      cq_block = 0;
      if (cs_final_taken == finals)
        bench_fail($sformatf("no final status taken while cq_ was held for %0d cycles", length));
      if (model.responses == responses)
        bench_fail($sformatf("no response sent while cq_ was held for %0d cycles", length));
    endtask

    // Every slot allocated with its answer held, then all answered in any order
    task fill_slots(int pattern);
      int n;
      gen_pattern = pattern;
      cp_hold = 1;
      gen_next_t = now;
      gen_on = 1;
      n = 0;
      while (model.busy_count < SLOTS) begin
        @(core_tick);
        n++;
        if (n > 12000) begin
          abort_run($sformatf("only %0d slots allocated", model.busy_count));
          return;
        end
      end
      cycles(100);
      gen_on = 0;
      gen_pattern = 0;
      cp_hold = 0;
      cp_release();
      fork
        spare_session_operations(4);
      join_none
      wait_quiet(12000, "all slots answered");
    endtask

    // Session operations on a quiet session while other sessions respond
    task spare_session_operations(int rounds);
      for (int i = 0; i < rounds; i++) begin
        open_random(40, 8);
        session_cmd(3, 40);
        session_cmd(1, 40);
        session_cmd(2, 40);
        session_cmd(3, 40);
      end
    endtask

    task run_late_cp();
      watchdog_limit = 45000;
      junk = 1;
      open_sessions(0, 16, 40);
      use_sessions(0, 16);
      gen_interval = 10;
      gen_read_pct = 50;
      gen_nodata_pct = 15;
      gen_fail_pct = 15;
      gen_sizes.push_back(4096);
      gen_sizes.push_back(16384);
      cp_delay_min = 20;
      cp_delay_max = 900;
      tp_lat_min = 16;
      tp_lat_max = 80;
      wr_ready_pct = 90;
      rs_ready_pct = 90;
      gen_interval = 4;
      tp_err_rate = 100;
      fill_slots(1);
      fill_slots(2);
      fill_slots(3);
      tp_err_rate = 0;
      gen_interval = 10;
      gen_next_t = now;
      gen_on = 1;
      cycles(1500);
      hold_command_queue(2000);
      cycles(800);
      hold_command_queue(2500);
      cycles(1000);
      gen_on = 0;
    endtask

    // --------------------------------------------------------------------------
    // Every slot in turn
    // --------------------------------------------------------------------------

    task wait_busy(int count, int limit, string what);
      int n;
      n = 0;
      while (model.busy_count != count || model.expect_cmd.size() > 0 || rx_queue.size() > 0 || rx_presenting) begin
        @(core_tick);
        n++;
        if (n > limit) begin
          abort_run($sformatf("%s: %0d slots busy, expected %0d", what, model.busy_count, count));
          return;
        end
      end
    endtask

    // With slots 0 to k-1 held by parked tasks, a probe task must get slot k and
    // end alone. A parked task then takes slot k for the next step.
    task run_slots();
      int        offsets[5] = '{2, 0, 4, 1, 3};
      iser_task  parked[$];
      iser_task  tk;
      bit [31:0] itt;
      int        kind;
      int        answer;
      int        s;
      watchdog_limit = 60000;
      open_sessions(0, 16, 64);
      cp_delay_min = 1;
      cp_delay_max = 4;
      tp_lat_min = 4;
      tp_lat_max = 12;
      for (int k = 0; k < SLOTS; k++) begin
        s = k % 16;
        case (k % 4)
          0: begin kind = KIND_READ;   answer = ANSWER_START_STRAY; end
          1: begin kind = KIND_WRITE;  answer = ANSWER_DOUBLE;      end
          2: begin kind = KIND_NODATA; answer = ANSWER_START_FINAL; end
          default: begin kind = KIND_READ; answer = ANSWER_FINAL_STRAY; end
        endcase
        itt = next_itt;
        send(command(s, kind, kind == KIND_WRITE ? 4096 : 256, answer, 8'h02, RX_ACCEPTED));
        wait_busy(k + 1, 400, "probe allocated");
        if (!model.by_itt.exists(itt))
          return;
        tk = model.by_itt[itt];
        if (tk.slot != k)
          bench_fail($sformatf("probe task got slot %0d with slots 0 to %0d held, expected %0d", tk.slot, k - 1, k));
        align_offset = offsets[(k / 4) % 5];
        align_t = -1;
        align_armed = (k % 4) < 2;
        wait_busy(k, 400, "probe ended");
        align_armed = 0;

        itt = next_itt;
        send(command(s, KIND_READ, 256, ANSWER_NONE, 8'h00, RX_ACCEPTED));
        wait_busy(k + 1, 400, "parked task allocated");
        if (!model.by_itt.exists(itt))
          return;
        tk = model.by_itt[itt];
        if (tk.slot != k)
          bench_fail($sformatf("parked task got slot %0d, expected %0d", tk.slot, k));
        parked.push_back(tk);

        // A report for the parked slot, which is not started, must be dropped
        inject_report(now, k % 2, wr_id_of(model.epoch, k, 1, 0));
        cycles(8);
      end

      // Answer the parked tasks in any order
      parked.shuffle();
      foreach (parked[i])
        inject_status(now + i, cs_beat(model.epoch, parked[i].slot, 0, 8'h00, rand64()));
      wait_quiet(20000, "parked tasks");
    endtask

    // --------------------------------------------------------------------------
    // Session table update order
    // --------------------------------------------------------------------------

    // The interface fixes the order of updates that meet in one cycle but no
    // delay from a port transfer to its update. The port offsets therefore
    // run from -16 to +16 cycles, which holds every update offset from -4 to
    // +4 for any fixed pair of delays up to 12 cycles apart.
    localparam int PIPE_REACH = 16;

    longint    pipe_t_start;
    longint    pipe_t_done;
    bit [31:0] pipe_status;
    int        pipe_change;

    task read_counter(int kind, output bit [31:0] value);
      reg_read(A_COUNTERS + 12'(4 * kind), value);
    endtask

    // A session operation, and a packet sent offset cycles after its write.
    // The model is left to the caller.
    task op_against_command(int op, int s, rx_packet pkt, int offset);
      if (model.session_sel != s)
        reg_write(A_SEL, s);

      // Same control phase for every point
      while (now[0] != 0)
        @(core_tick);
      fork
        begin
          cycles(PIPE_REACH + 4);
          pipe_t_start = now;
          reg_write(A_CMD, op);
          wait_op(pipe_status);
          pipe_t_done = now;
        end
        begin
          cycles(PIPE_REACH + 4 + offset);
          send(pkt);
        end
      join
      wait_sent(2000);
    endtask

    // Session operation against a command on the same session, or on another
    // one when command_session differs. Returns whether the command's update
    // came first; for another session the answer is 1 by convention.
    task op_point(int op, int s, int command_session, int offset, output bit command_first);
      rx_packet  pkt;
      bit [31:0] accepted_before;
      bit [31:0] accepted_after;
      bit [31:0] rb_exp;
      bit        accepted;
      bit        same;
      bit        expect_fail;
      longint    t_rx;
      int        verdict;

      same = (command_session == s);
      command_first = 1;
      read_counter(CNT_CMD_ACCEPTED, accepted_before);
      if (same) begin
        model.defer_session = s;
        cq_block = 1;
      end
      pkt = make_command(command_session, (same && op == 1) ? model.stage_exp : model.s_exp[command_session],
                         KIND_READ, 256, ANSWER_START, 0,
                         same ? -1 : window_verdict(command_session));
      op_against_command(op, s, pkt, offset);
      read_counter(CNT_CMD_ACCEPTED, accepted_after);
      if (accepted_after - accepted_before > 1)
        bench_fail($sformatf("pipeline: CMD_ACCEPTED rose by %0d for one command", accepted_after - accepted_before));
      accepted = (accepted_after != accepted_before);

      if (!same) begin
        expect_fail = model.session_op(op, s);
      end else begin
        // Order the two updates as the ports show them, within the bounds
        // that the port times allow: the operation acts between its write
        // and the STATUS read that shows op_busy clear, and the window check
        // within DECIDE_CYCLES of the command's last beat.
        t_rx = model.deferred_t[0];
        case (op)
          1: command_first = !accepted;
          2: command_first = accepted;
          default: begin
            reg_read(A_RB_EXP, rb_exp);
            command_first = (rb_exp == model.s_exp[s] + 1);
          end
        endcase
        if (command_first && t_rx > pipe_t_done)
          bench_fail($sformatf("pipeline: operation %0d on session %0d acted after a command that came %0d cycles after op_busy cleared",
                               op, s, t_rx - pipe_t_done));
        if (!command_first && t_rx + DECIDE_CYCLES < pipe_t_start)
          bench_fail($sformatf("pipeline: operation %0d on session %0d acted before a command decided %0d cycles before its write",
                               op, s, pipe_t_start - t_rx - DECIDE_CYCLES));
        if (command_first)
          verdict = model.resolve_deferred();
        expect_fail = model.session_op(op, s, 1);
        if (!command_first)
          verdict = model.resolve_deferred();
        if ((verdict == RX_ACCEPTED) != accepted)
          bench_fail($sformatf("pipeline: command on session %0d %s at offset %0d, expected %s for that order",
                               s, accepted ? "accepted" : "dropped", offset, verdict == RX_ACCEPTED ? "accepted" : "dropped"));
        model.defer_session = -1;
      end
      if (pipe_status[9] != expect_fail || pipe_status[10])
        bench_fail($sformatf("pipeline: session %0d operation %0d: STATUS %08h, expected op_failed %0d", s, op, pipe_status, expect_fail));
      if (op == 3)
        check_readback();
      if (op != 3)
        check_flags();

      // A closing session drops every further command until its last response
      if (op == 2 && model.s_closing[s])
        send(make_command(s, model.s_exp[s], KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      wait_sent(2000);
      cq_block = 0;
    endtask

    function int window_verdict(int s);
      return model.window_decision(s, model.s_exp[s]);
    endfunction

    // Sweeps one session operation against a command; a session fixed for
    // the operation and another one for the command when other is set
    task op_sweep(int op, int s, bit other, string what);
      bit command_first;
      bit previous;
      int first_change;
      int cs;
      cs = other ? 63 - s : s;
      first_change = 99;
      previous = 1;
      for (int offset = -PIPE_REACH; offset <= PIPE_REACH; offset++) begin
        // Start state of each point
        if (op == 1 && model.s_open[s])
          session_cmd(2, s);
        if (op == 1) begin
          reg_write(A_STAGE_EXP, $urandom);
          reg_write(A_STAGE_MAX, model.stage_exp + 3);
          reg_write(A_STAGE_STAT, $urandom);
        end
        if (op != 1 && !model.s_open[s])
          open_random(s, 4);
        if (other && !model.s_open[cs])
          open_random(cs, 4);
        op_point(op, s, cs, offset, command_first);
        wait_quiet(4000, what);
        if (op == 2)
          check_flags();

        // A later command must not go first where an earlier one did not
        if (!other) begin
          if (command_first && !previous && offset > -PIPE_REACH)
            bench_fail($sformatf("%s: command went first at offset %0d but not at %0d", what, offset - 1, offset));
          if (!command_first && previous)
            first_change = offset;
          previous = command_first;
        end
      end
      if (!other)
        $display("NOTE pipeline %s: operation first from port offset %0d", what, first_change);
      check_counters(what);
    endtask

    // The last report of a task on session s against a command on session
    // command_session, offset cycles after the report
    task response_point(int s, int command_session, int offset, inout bit previous);
      iser_task  first_task;
      iser_task  second_task;
      rx_packet  pkt;
      bit [31:0] itt;
      bit [31:0] accepted_before;
      bit [31:0] accepted_after;
      longint    t_tc;
      longint    t_response;
      bit        same;
      bit        command_first;
      int        n;

      same = (command_session == s);

      // A task whose only report is held
      tp_lat_min = 100000;
      tp_lat_max = 100000;
      itt = next_itt;
      send(make_command(s, model.s_exp[s], KIND_READ, 256, ANSWER_START, 0, RX_ACCEPTED));
      n = 0;
      while (conn_q[s].size() == 0) begin
        @(core_tick);
        n++;
        if (n > 2000) begin
          abort_run("pipeline: held task never issues its work request");
          return;
        end
      end
      tp_lat_min = 4;
      tp_lat_max = 12;
      first_task = model.by_itt[itt];

      read_counter(CNT_CMD_ACCEPTED, accepted_before);
      if (same)
        model.defer_session = s;
      cq_block = 1;
      t_tc = now + PIPE_REACH + 4;
      conn_q[s][0].due = t_tc;
      conn_due[s] = t_tc;
      pkt = make_command(command_session, model.s_exp[command_session], KIND_READ, 256, ANSWER_START, 0,
                         same ? -1 : RX_ACCEPTED);
      cycles(PIPE_REACH + 4 + offset);
      send(pkt);

      n = 0;
      while (!first_task.responded) begin
        @(core_tick);
        n++;
        if (n > 2000) begin
          abort_run("pipeline: held task never responds");
          return;
        end
      end
      t_response = now;
      wait_sent(2000);

      // A command that the response's ExpCmdSN counted has been decided by
      // the model already; any other goes after the response
      command_first = !same || model.deferred.size() == 0;
      if (same && !command_first)
        void'(model.resolve_deferred());
      model.defer_session = -1;
      read_counter(CNT_CMD_ACCEPTED, accepted_after);
      if (accepted_after != accepted_before + 1)
        bench_fail($sformatf("pipeline: command at report offset %0d: CMD_ACCEPTED rose by %0d, expected 1", offset, accepted_after - accepted_before));
      if (model.expect_cmd.size() == 0) begin
        bench_fail($sformatf("pipeline: command at report offset %0d not accepted by the model", offset));
      end else begin
        second_task = model.expect_cmd[$];
        if (same && command_first && second_task.t_rx > t_response)
          bench_fail($sformatf("pipeline: response counts a command that arrived %0d cycles after it", second_task.t_rx - t_response));
        if (same && !command_first && second_task.t_rx + DECIDE_CYCLES < t_tc)
          bench_fail($sformatf("pipeline: response misses a command decided before its report, offset %0d", offset));
      end
      if (same && command_first && !previous)
        bench_fail($sformatf("pipeline: command went first at report offset %0d but not at %0d", offset, offset - 1));
      if (same && !command_first && previous)
        pipe_change = offset;
      previous = command_first;

      // Read back both sessions while the second task is held
      read_busy_session(s);
      if (!same)
        read_busy_session(command_session);
      cq_block = 0;
      wait_quiet(4000, "response against command");
    endtask

    task read_busy_session(int s);
      bit [31:0] status;
      if (model.session_sel != s)
        reg_write(A_SEL, s);
      reg_write(A_CMD, 3);
      wait_op(status);
      void'(model.session_op(3, s, 1));
      if (status[9] || status[10])
        bench_fail($sformatf("pipeline: read of session %0d: STATUS %08h", s, status));
      check_readback();
    endtask

    task response_sweep(int s, bit other, string what);
      bit previous;
      int cs;
      cs = other ? 63 - s : s;
      previous = 1;
      pipe_change = 99;

      // A window of two, so that one place is free with a task outstanding
      open_random(s, 2);
      if (other)
        open_random(cs, 2);
      for (int offset = -PIPE_REACH; offset <= PIPE_REACH; offset++)
        response_point(s, cs, offset, previous);
      if (!other)
        $display("NOTE pipeline %s: response first from port offset %0d", what, pipe_change);
      session_cmd(3, s);
      check_counters(what);
    endtask

    task run_pipeline();
      watchdog_limit = 150000;
      op_sweep(1, 40, 0, "pipe_open_then_command");
      response_sweep(41, 0, "pipe_response_then_command");
      op_sweep(2, 42, 0, "pipe_close_then_command");
      op_sweep(3, 43, 0, "pipe_command_then_read");

      // pipe_other_session
      op_sweep(1, 44, 1, "open against another session");
      op_sweep(2, 45, 1, "close against another session");
      op_sweep(3, 46, 1, "read against another session");
      response_sweep(47, 1, "response against another session");
    endtask

    // --------------------------------------------------------------------------
    // Pipeline model counterexamples, one trace each
    // --------------------------------------------------------------------------

    // Sustained command rate, and the most that two commands offered back
    // to back may lie apart
    localparam int COMMAND_CYCLES = 8;

    // Port offsets from the tc_ transfer to the command's last beat. In the
    // command path and response path schedules, offsets 2 and 3 grant the
    // window check in the cycle after the response's update.
    localparam int LAST_FIRST = -1;
    localparam int LAST_FINAL = 6;
    localparam int LAST_LEAD  = 8;

    function bit session_flag(bit [31:0] low, bit [31:0] high, int s);
      return s < 32 ? low[s] : high[s - 32];
    endfunction

    // Seven commands on one session with rx_tvalid held high throughout, so
    // that each window check follows the one before as closely as the
    // command path allows. An accepted CmdSN is followed either by the next
    // one, which a stale ExpCmdSN would drop, or by itself again, which a
    // stale ExpCmdSN would accept.
    task window_back_to_back(int s, int rounds);
      bit [31:0] steps[7]    = '{0, 1, 1, 2, 3, 3, 4};
      int        verdicts[7] = '{RX_ACCEPTED, RX_ACCEPTED, RX_WINDOW_DROP, RX_ACCEPTED,
                                 RX_ACCEPTED, RX_WINDOW_DROP, RX_WINDOW_DROP};
      bit [31:0] base;
      bit [31:0] accepted_before;
      bit [31:0] accepted_after;
      bit [31:0] dropped_before;
      bit [31:0] dropped_after;
      bit [31:0] value;
      longint    taken[$];
      string     spacing;
      int        n;

      // Four places, across 2^32
      base = 32'hFFFF_FFFE;
      open_session(s, base, base + 3, $urandom);

      for (int round = 0; round < rounds; round++) begin
        read_counter(CNT_CMD_ACCEPTED, accepted_before);
        read_counter(CNT_CMD_WINDOW_DROP, dropped_before);

        // Answers held, so that the accepted tasks stay outstanding
        cp_hold = 1;
        foreach (steps[i])
          send(make_command(s, base + steps[i], KIND_READ, 256, ANSWER_START, 0, verdicts[i]));

        // Cycle of each last beat
        taken.delete();
        n = 0;
        while (taken.size() < 7) begin
          @(core_tick);
          if (rx_last_t == now)
            taken.push_back(now);
          n++;
          if (n > 400) begin
            abort_run("pipe_window_back_to_back: receive stream does not take the commands");
            return;
          end
        end
        spacing = "";
        for (int i = 1; i < 7; i++) begin
          spacing = {spacing, $sformatf(" %0d", taken[i] - taken[i - 1])};
          if (taken[i] - taken[i - 1] > COMMAND_CYCLES)
            bench_fail($sformatf("pipe_window_back_to_back: command %0d taken %0d cycles after the one before it",
                                 i, taken[i] - taken[i - 1]));
        end
        $display("NOTE pipe_window_back_to_back: round %0d, last beats%s cycles apart", round, spacing);

        // Four accepted and three dropped
        wait_descriptors(2000);
        read_counter(CNT_CMD_ACCEPTED, accepted_after);
        read_counter(CNT_CMD_WINDOW_DROP, dropped_after);
        if (accepted_after - accepted_before != 4 || dropped_after - dropped_before != 3)
          bench_fail($sformatf("pipe_window_back_to_back: round %0d accepted %0d and dropped %0d, expected 4 and 3",
                               round, accepted_after - accepted_before, dropped_after - dropped_before));

        // Every update saw the one before it
        session_cmd(3, s);
        reg_read(A_RB_EXP, value);
        if (value != base + 4)
          bench_fail($sformatf("pipe_window_back_to_back: ExpCmdSN %08h, expected %08h", value, base + 4));
        reg_read(A_RB_MAX, value);
        if (value != base + 3)
          bench_fail($sformatf("pipe_window_back_to_back: MaxCmdSN %08h, expected %08h", value, base + 3));
        reg_read(A_RB_OUT, value);
        if (value != 4)
          bench_fail($sformatf("pipe_window_back_to_back: %0d tasks outstanding, expected 4", value));

        // The four responses give the window its four places back
        cp_hold = 0;
        cp_release();
        wait_quiet(4000, "pipe_window_back_to_back");
        base = base + 4;
      end
      check_counters("pipe_window_back_to_back");
    endtask

    // A closing session whose last task ends by its report, and a command on
    // that session whose last beat comes offset cycles after the report. The
    // command is dropped in either order, and the response closes the session.
    task last_response_point(int s, int offset, output int driven);
      iser_task  tk;
      bit [31:0] itt;
      bit [31:0] accepted_before;
      bit [31:0] accepted_after;
      bit [31:0] dropped_before;
      bit [31:0] dropped_after;
      bit [31:0] open_low;
      bit [31:0] open_high;
      bit [31:0] closing_low;
      bit [31:0] closing_high;
      longint    t_due;
      int        latency_min;
      int        latency_max;
      int        n;

      // One task whose only report is held
      open_random(s, 4);
      latency_min = tp_lat_min;
      latency_max = tp_lat_max;
      tp_lat_min = 100000;
      tp_lat_max = 100000;
      itt = next_itt;
      send(command(s, KIND_READ, 256, ANSWER_START, 0, RX_ACCEPTED));
      n = 0;
      while (conn_q[s].size() == 0) begin
        @(core_tick);
        n++;
        if (n > 2000) begin
          abort_run("pipe_last_response_then_command: task never issues its work request");
          return;
        end
      end
      tp_lat_min = latency_min;
      tp_lat_max = latency_max;
      tk = model.by_itt[itt];

      // Closing until that task's response
      session_cmd(2, s);
      check_flags();
      read_counter(CNT_CMD_ACCEPTED, accepted_before);
      read_counter(CNT_CMD_WINDOW_DROP, dropped_before);

      // Report offered LAST_LEAD cycles from now, and the command sent so
      // that its last beat lands offset cycles after the report's transfer
      t_due = now + LAST_LEAD;
      conn_q[s][0].due = t_due;
      conn_due[s] = t_due;
      cycles(LAST_LEAD + offset - 1);
      send(make_command(s, model.s_exp[s], KIND_READ, 256, ANSWER_START, 0, RX_WINDOW_DROP));
      n = 0;
      while (!tk.responded || rx_queue.size() > 0 || rx_presenting) begin
        @(core_tick);
        n++;
        if (n > 2000) begin
          abort_run("pipe_last_response_then_command: no response to the last task");
          return;
        end
      end
      driven = int'(rx_last_t - tc_taken_t);
      wait_sent(2000);

      // Dropped, and the session closed by the response
      read_counter(CNT_CMD_ACCEPTED, accepted_after);
      read_counter(CNT_CMD_WINDOW_DROP, dropped_after);
      if (accepted_after != accepted_before || dropped_after - dropped_before != 1)
        bench_fail($sformatf("pipe_last_response_then_command: offset %0d accepted %0d and dropped %0d, expected 0 and 1",
                             driven, accepted_after - accepted_before, dropped_after - dropped_before));
      check_flags();
      reg_read(A_OPEN_LO, open_low);
      reg_read(A_OPEN_HI, open_high);
      reg_read(A_CLOSING_LO, closing_low);
      reg_read(A_CLOSING_HI, closing_high);
      if (session_flag(open_low, open_high, s) || session_flag(closing_low, closing_high, s))
        bench_fail($sformatf("pipe_last_response_then_command: offset %0d left session %0d open %0d closing %0d",
                             driven, s, session_flag(open_low, open_high, s), session_flag(closing_low, closing_high, s)));
      session_cmd(3, s);
    endtask

    task last_response_then_command(int s);
      bit    driven_at[int];
      string offsets;
      int    driven;
      offsets = "";
      for (int offset = LAST_FIRST; offset <= LAST_FINAL; offset++) begin
        last_response_point(s, offset, driven);
        driven_at[driven] = 1;
        offsets = {offsets, $sformatf(" %0d", driven)};
      end
      $display("NOTE pipe_last_response_then_command: command's last beat at%s cycles from the report", offsets);
      if (!driven_at.exists(2) || !driven_at.exists(3))
        bench_fail("pipe_last_response_then_command: the sweep missed port offsets 2 and 3");

      // The session opens again and takes a command
      open_random(s, 4);
      send(command(s, KIND_READ, 256, ANSWER_START, 0, RX_ACCEPTED));
      wait_quiet(4000, "pipe_last_response_then_command");
      check_counters("pipe_last_response_then_command");
    endtask

    task run_pipe_window_back_to_back();
      watchdog_limit = 20000;
      window_back_to_back(50, 2);
    endtask

    task run_pipe_last_response_then_command();
      watchdog_limit = 20000;
      last_response_then_command(51);
    endtask

    // --------------------------------------------------------------------------
    // Start and end
    // --------------------------------------------------------------------------

    task run(string name);
      int seed;
      test_name = name;
      seed = 1;
      foreach (test_name[i])
        seed = seed * 31 + test_name[i];
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));

      wait_reset_end();
      cycles(4);

      case (test_name)
        "workload_full":                   run_workload_full();
        "workload_quarter":                run_workload_quarter();
        "workload_idle":                   run_workload_idle();
        "throughput":                      run_throughput();
        "window":                          run_window();
        "resets":                          run_resets();
        "errors":                          run_errors();
        "late_cp":                         run_late_cp();
        "slots":                           run_slots();
        "pipeline":                        run_pipeline();
        "pipe_window_back_to_back":        run_pipe_window_back_to_back();
        "pipe_last_response_then_command": run_pipe_last_response_then_command();
        default:                           abort_run($sformatf("unknown test %s", test_name));
      endcase

      finish_run();
    endtask

    task finish_run();
      if (finished)
        return;
      set_defaults();
      wait_quiet(30000, "end of run");
      if (finished)
        return;
      if (!model.idle())
        bench_fail($sformatf("work left at the end: %s", model.pending_summary()));
      cycles(16);
      check_counters("end of run");
      $display("NOTE %s: counters accepted %0d, malformed %0d, window drop %0d, work requests %0d, responses %0d, report errors %0d, reports dropped %0d, statuses dropped %0d, notices %0d",
               test_name, model.cnt_high[CNT_CMD_ACCEPTED], model.cnt_high[CNT_CMD_MALFORMED],
               model.cnt_high[CNT_CMD_WINDOW_DROP], model.cnt_high[CNT_WR_ISSUED], model.cnt_high[CNT_RESP_SENT],
               model.cnt_high[CNT_TC_ERROR], model.cnt_high[CNT_TC_DROPPED], model.cnt_high[CNT_CS_DROPPED],
               model.cnt_high[CNT_NOTICE_SENT]);
      $display("NOTE %s: %0d commands, %0d work requests, %0d responses, %0d notices, %0d cycles",
               test_name, model.task_serial, model.wr_count, model.responses, model.notices, now);
      finished = 1;
      if (model.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d mismatches in %s", model.errors, test_name);
      $finish;
    endtask

  endclass

endpackage
