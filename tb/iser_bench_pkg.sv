`timescale 1ns/1ps
// ============================================================================
// iser_bench_pkg.sv -- FERRET-ISER testbench agents and primitives
// ============================================================================

package iser_bench_pkg;

  import iser_ref_model_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int RESET_CYCLES = 16;
  localparam int RESET_GRACE  = 4;

  localparam bit [11:0] A_ID          = 12'h000;
  localparam bit [11:0] A_STATUS      = 12'h004;
  localparam bit [11:0] A_SEL         = 12'h010;
  localparam bit [11:0] A_STAGE_EXP   = 12'h014;
  localparam bit [11:0] A_STAGE_MAX   = 12'h018;
  localparam bit [11:0] A_STAGE_STAT  = 12'h01C;
  localparam bit [11:0] A_CMD         = 12'h020;
  localparam bit [11:0] A_OPEN_LO     = 12'h030;
  localparam bit [11:0] A_OPEN_HI     = 12'h034;
  localparam bit [11:0] A_CLOSING_LO  = 12'h038;
  localparam bit [11:0] A_CLOSING_HI  = 12'h03C;
  localparam bit [11:0] A_RB_EXP      = 12'h040;
  localparam bit [11:0] A_RB_MAX      = 12'h044;
  localparam bit [11:0] A_RB_STAT     = 12'h048;
  localparam bit [11:0] A_RB_OUT      = 12'h04C;
  localparam bit [11:0] A_COUNTERS    = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h4649_0001;

  localparam int KIND_READ   = 0;
  localparam int KIND_WRITE  = 1;
  localparam int KIND_NODATA = 2;

  localparam int RESET_CORE = 1;
  localparam int RESET_CTRL = 2;
  localparam int RESET_BOTH = 3;

  // A beat with a follow-up has its second beat offered right after it is
  // taken, so that a stray start or final status meets a known slot state.
  typedef struct {
    longint     due;
    bit [127:0] data;
    bit         has_follow;
    bit [127:0] follow;
  } cs_item_t;

  typedef struct {
    longint    due;
    bit [31:0] wr_id;
    bit        signaled;
    bit        error;
  } tc_item_t;

  typedef struct {
    longint    due;
    bit [63:0] data;
  } tc_report_t;

  // --------------------------------------------------------------------------
  // Bench: transport engine, command processor, control port master
  // --------------------------------------------------------------------------

  class iser_bench;


    // Values driven in the current cycle, and sampled outputs
    logic          core_rst_n;
    logic          ctrl_rst_n;
    logic          rx_tvalid;
    logic [255:0]  rx_tdata;
    logic [31:0]   rx_tkeep;
    logic          rx_tlast;
    logic [7:0]    rx_tuser;
    logic          wr_tready;
    logic          tc_tvalid;
    logic [63:0]   tc_tdata;
    logic          rs_tready;
    logic          cq_tready;
    logic          cs_tvalid;
    logic [127:0]  cs_tdata;
    logic          axil_awvalid;
    logic [11:0]   axil_awaddr;
    logic          axil_wvalid;
    logic [31:0]   axil_wdata;
    logic [3:0]    axil_wstrb;
    logic          axil_bready;
    logic          axil_arvalid;
    logic [11:0]   axil_araddr;
    logic          axil_rready;

    logic          n_axil_awvalid;
    logic [11:0]   n_axil_awaddr;
    logic          n_axil_wvalid;
    logic [31:0]   n_axil_wdata;
    logic [3:0]    n_axil_wstrb;
    logic          n_axil_bready;
    logic          n_axil_arvalid;
    logic [11:0]   n_axil_araddr;
    logic          n_axil_rready;

    logic          s_rx_tready;
    logic          s_wr_tvalid;
    logic [255:0]  s_wr_tdata;
    logic          s_tc_tready;
    logic          s_rs_tvalid;
    logic [255:0]  s_rs_tdata;
    logic [31:0]   s_rs_tkeep;
    logic          s_rs_tlast;
    logic [39:0]   s_rs_tuser;
    logic          s_cq_tvalid;
    logic [255:0]  s_cq_tdata;
    logic          s_cs_tready;
    logic          s_awready;
    logic          s_wready;
    logic          s_bvalid;
    logic [1:0]    s_bresp;
    logic          s_arready;
    logic          s_rvalid;
    logic [31:0]   s_rdata;
    logic [1:0]    s_rresp;

    // Triggered by the module on every falling edge of core_clk, after the
    // outputs have been sampled
    event          core_tick;
    longint        edge_count;

    iser_ref_model model;

    string         test_name;
    longint        now;
    longint        watchdog_limit;
    longint        last_progress;
    bit            finished;
    bit            trace;

    // Traffic generator
    bit            gen_on;
    int            gen_interval;
    int            gen_sessions[$];
    int            gen_sizes[$];
    int            gen_read_pct;
    int            gen_nodata_pct;
    int            gen_fail_pct;
    int            gen_limit;
    int            gen_pattern;
    int            gen_count;
    longint        gen_next_t;
    int            gen_rr;
    bit [31:0]     gen_cmdsn[SESSIONS];
    bit [31:0]     next_itt;

    // Sink and source behaviour
    int            wr_ready_pct;
    int            rs_ready_pct;
    int            cq_ready_pct;
    bit            cq_block;
    bit            align_armed;
    int            align_offset;
    longint        align_t;
    int            rx_gap_pct;
    int            tc_gap_pct;
    int            cs_gap_pct;
    bit            junk;

    // Receive sender
    rx_packet      rx_queue[$];
    int            rx_beat;
    int            rx_taken_index;
    bit            rx_presenting;
    longint        rx_last_t;

    // Command processor
    int            cp_delay_min;
    int            cp_delay_max;
    bit            cp_hold;
    cs_item_t      cs_pending[$];
    cs_item_t      cs_held[$];
    bit [127:0]    cs_stale[$];
    bit            cs_presenting;
    bit            cs_cur_has_follow;
    bit [127:0]    cs_cur_follow;
    bit            cs_follow_ready;
    bit [127:0]    cs_follow_data;
    int            cs_final_taken;
    int            cq_cmd_count;
    bit            cq_first_seen;
    longint        cq_first;
    longint        cq_prev_first;

    // Transport engine
    int            tp_lat_min;
    int            tp_lat_max;
    int            tp_err_rate;
    bit            tp_err_armed;
    bit [31:0]     tp_err_itt;
    int            tp_err_seq;
    tc_item_t      conn_q[SESSIONS][$];
    longint        conn_due[SESSIONS];
    bit            conn_flush[SESSIONS];
    tc_report_t    tc_extra[$];
    bit [63:0]     tc_stale[$];
    bit            tc_presenting;
    longint        tc_taken_t;
    int            tc_rr;
    longint        wr_first_t;
    int            wr_window_count;
    longint        wr_window_start;
    longint        wr_window_end;

    // Response collector
    bit [255:0]    rs_data[3];
    bit [31:0]     rs_keep[3];
    bit [39:0]     rs_user;
    int            rs_index;
    bit            rs_first_seen;
    longint        rs_t_first;

    // Resets
    int            core_reset_left;
    int            ctrl_reset_left;
    longint        core_reset_t;
    longint        ctrl_reset_t;
    longint        core_release_t;
    longint        ctrl_release_t;
    int            reset_request;
    int            reset_parity;
    int            arm_rx_beat;
    int            arm_rs_beat;
    int            rs_hold_left;
    int            arm_cmd_kind;
    int            arm_cmd_offset;
    longint        arm_cmd_at;
    int            resets_done;
    bit            outputs_defined;

    // Protocol state of the outputs
    bit            p_wr_valid;
    bit            p_wr_taken;
    bit [255:0]    p_wr_data;
    bit            p_rs_valid;
    bit            p_rs_taken;
    bit [255:0]    p_rs_data;
    bit [72:0]     p_rs_side;
    bit            p_cq_valid;
    bit            p_cq_taken;
    bit [255:0]    p_cq_data;

    // Control port
    bit            axil_wait_b;
    bit            axil_wait_r;
    int            axil_ready_pct;
    bit            op_failed_seen;
    bit            op_dropped_seen;

    // Drive values for the next cycle
    logic          d_core_rst_n;
    logic          d_ctrl_rst_n;
    logic          d_rx_tvalid;
    logic [255:0]  d_rx_tdata;
    logic [31:0]   d_rx_tkeep;
    logic          d_rx_tlast;
    logic [7:0]    d_rx_tuser;
    logic          d_wr_tready;
    logic          d_tc_tvalid;
    logic [63:0]   d_tc_tdata;
    logic          d_rs_tready;
    logic          d_cq_tready;
    logic          d_cs_tvalid;
    logic [127:0]  d_cs_tdata;



    // --------------------------------------------------------------------------
    // One rising edge of core_clk; every second one is a rising edge of ctrl_clk
    // --------------------------------------------------------------------------

    function void edge_step(longint rising);
      edge_count = rising;
      now = rising;
      model.now = now;

      if (rising[0]) begin
        if (!finished && ctrl_rst_n && outputs_defined && rising - ctrl_release_t > RESET_GRACE) begin
          if (s_bvalid && !axil_wait_b)
            bench_fail("axil_bvalid with no write outstanding");
          if (s_rvalid && !axil_wait_r)
            bench_fail("axil_rvalid with no read outstanding");
        end
        n_axil_awvalid = axil_awvalid;
        n_axil_awaddr = axil_awaddr;
        n_axil_wvalid = axil_wvalid;
        n_axil_wdata = axil_wdata;
        n_axil_wstrb = axil_wstrb;
        n_axil_bready = axil_bready;
        n_axil_arvalid = axil_arvalid;
        n_axil_araddr = axil_araddr;
        n_axil_rready = axil_rready;
        write_engine();
        read_engine();

        // Idle control port buses carry random values in the error runs
        if (junk) begin
          if (!n_axil_awvalid)
            n_axil_awaddr = 12'($urandom);
          if (!n_axil_wvalid) begin
            n_axil_wdata = $urandom;
            n_axil_wstrb = 4'($urandom);
          end
          if (!n_axil_arvalid)
            n_axil_araddr = 12'($urandom);
        end
      end

      if (!finished) begin
        observe();
        reset_step();
        drive_step();
        if (now > watchdog_limit)
          abort_run($sformatf("watchdog at cycle %0d", now));
        if (now - last_progress > 5000 && !cp_hold && !bench_quiet())
          abort_run("no transfer for 5000 cycles with work outstanding");
        if (!outputs_defined && core_rst_n && ctrl_rst_n && resets_done > 0)
          outputs_defined = 1;
      end

      // Values for the next cycle
      core_rst_n = d_core_rst_n;
      ctrl_rst_n = d_ctrl_rst_n;
      rx_tvalid = d_rx_tvalid;
      rx_tdata = d_rx_tdata;
      rx_tkeep = d_rx_tkeep;
      rx_tlast = d_rx_tlast;
      rx_tuser = d_rx_tuser;
      wr_tready = d_wr_tready;
      tc_tvalid = d_tc_tvalid;
      tc_tdata = d_tc_tdata;
      rs_tready = d_rs_tready;
      cq_tready = d_cq_tready;
      cs_tvalid = d_cs_tvalid;
      cs_tdata = d_cs_tdata;
      if (rising[0]) begin
        axil_awvalid = n_axil_awvalid;
        axil_awaddr = n_axil_awaddr;
        axil_wvalid = n_axil_wvalid;
        axil_wdata = n_axil_wdata;
        axil_wstrb = n_axil_wstrb;
        axil_bready = n_axil_bready;
        axil_arvalid = n_axil_arvalid;
        axil_araddr = n_axil_araddr;
        axil_rready = n_axil_rready;
      end
    endfunction

    // --------------------------------------------------------------------------
    // Helpers
    // --------------------------------------------------------------------------

    function int rand_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'($urandom_range(high - low, 0));
    endfunction

    function bit chance(int pct);
      if (pct >= 100)
        return 1'b1;
      if (pct <= 0)
        return 1'b0;
      return $urandom_range(99, 0) < pct;
    endfunction

    function bit [63:0] rand64();
      return {$urandom, $urandom};
    endfunction

    function payload_t rand_payload();
      payload_t p;
      for (int i = 0; i < 24; i++)
        p[32*i +: 32] = $urandom;
      return p;
    endfunction

    function void bench_fail(string message);
      model.fail(message);
    endfunction

    function void abort_run(string reason);
      if (finished)
        return;
      finished = 1;
      $display("NOTE %s: %s", test_name, model.pending_summary());
      $display("BENCH FAIL: %s", reason);
      $finish;
    endfunction

    // --------------------------------------------------------------------------
    // Command packets
    // --------------------------------------------------------------------------

    // A well-formed SCSI Command payload. Fields that the engine ignores carry
    // random bytes.
    function payload_t command_payload(bit [31:0] cmdsn, bit [31:0] itt, int kind, bit [31:0] length);
      payload_t  p;
      bit [7:0]  iser_flags;
      bit [7:0]  bhs_flags;
      bit        read_dir;
      bit        write_dir;
      p = rand_payload();
      read_dir = (kind == KIND_READ);
      write_dir = (kind == KIND_WRITE);
      if (kind == KIND_NODATA) begin
        case ($urandom_range(2, 0))
          0: begin read_dir = 1; end
          1: begin write_dir = 1; end
          default: begin end
        endcase
      end
      iser_flags = {4'h1, $urandom_range(1, 0) == 1 || write_dir, $urandom_range(1, 0) == 1 || read_dir, 2'($urandom)};
      if (kind == KIND_NODATA)
        iser_flags[3:2] = 2'($urandom);
      bhs_flags = {1'b1, read_dir, write_dir, 5'($urandom)};
      p = set_byte(p, 0, iser_flags);
      p = set_byte(p, 28, 8'h01);
      p = set_byte(p, 29, bhs_flags);
      p = set_byte(p, 32, 8'h00);
      p = set_byte(p, 33, 8'h00);
      p = set_byte(p, 34, 8'h00);
      p = set_byte(p, 35, 8'h00);
      p = set_be32(p, 44, itt);
      p = set_be32(p, 48, kind == KIND_NODATA ? 32'h0 : length);
      p = set_be32(p, 52, cmdsn);
      return p;
    endfunction

    function rx_packet packet_of(payload_t p, int session, int answer, bit [7:0] status, int verdict);
      rx_packet pkt;
      pkt = new();
      pkt.from_payload(p, {junk ? 2'($urandom) : 2'b00, 6'(session)});
      pkt.answer = answer;
      pkt.status = status;
      pkt.tag = verdict;
      return pkt;
    endfunction

    function rx_packet make_command(int session, bit [31:0] cmdsn, int kind, int length, int answer,
                                              bit [7:0] status, int verdict);
      payload_t p;
      p = command_payload(cmdsn, next_itt, kind, length);
      next_itt = next_itt + 1;
      return packet_of(p, session, answer, status, verdict);
    endfunction

    // --------------------------------------------------------------------------
    // Traffic generator
    // --------------------------------------------------------------------------

    function void gen_step();
      int        n;
      int        s;
      int        pick;
      int        kind;
      int        length;
      int        answer;
      bit [7:0]  status;
      rx_packet  pkt;

      if (!gen_on || (gen_limit > 0 && gen_count >= gen_limit))
        return;
      if (now < gen_next_t || rx_queue.size() >= 2)
        return;
      n = gen_sessions.size();
      pick = -1;
      for (int i = 0; i < n; i++) begin
        s = gen_sessions[(gen_rr + i) % n];
        if (model.can_send(s, gen_cmdsn[s])) begin
          pick = (gen_rr + i) % n;
          break;
        end
      end
      if (pick < 0)
        return;
      s = gen_sessions[pick];
      gen_rr = (pick + 1) % n;

      if (chance(gen_nodata_pct))
        kind = KIND_NODATA;
      else
        kind = chance(gen_read_pct) ? KIND_READ : KIND_WRITE;
      length = gen_sizes[$urandom_range(gen_sizes.size() - 1, 0)];
      answer = ANSWER_START;
      status = 8'h00;
      if (kind == KIND_NODATA) begin
        answer = ANSWER_FINAL;
        status = chance(gen_fail_pct) ? 8'h02 : 8'h00;
      end else if (chance(gen_fail_pct)) begin
        answer = ANSWER_FINAL;
        status = 8'h02;
      end

      // Fills of all slots give each slot every kind of answer in turn
      if (gen_pattern > 0)
        case ((gen_count + gen_pattern) % 3)
          0: begin
            kind = KIND_NODATA;
            answer = ANSWER_START_FINAL;
            status = chance(50) ? 8'h02 : 8'h00;
          end
          1: begin
            kind = chance(50) ? KIND_READ : KIND_WRITE;
            answer = ANSWER_START_STRAY;
          end
          default: begin
            kind = chance(50) ? KIND_READ : KIND_WRITE;
            answer = ANSWER_FINAL_STRAY;
            status = 8'h02;
          end
        endcase

      pkt = make_command(s, gen_cmdsn[s], kind, length, answer, status, RX_ACCEPTED);
      gen_cmdsn[s] = gen_cmdsn[s] + 1;
      rx_queue.push_back(pkt);
      gen_count++;
      if (gen_next_t + gen_interval < now - 32)
        gen_next_t = now + gen_interval;
      else
        gen_next_t = gen_next_t + gen_interval;
    endfunction

    // --------------------------------------------------------------------------
    // Command processor
    // --------------------------------------------------------------------------

    function bit [127:0] cs_beat(bit [3:0] epoch, int slot, bit final_status, bit [7:0] status, bit [63:0] handle);
      bit [127:0] b;
      b = '0;
      if (junk) begin
        b[15:14] = 2'($urandom);
        b[63:24] = {8'($urandom), $urandom};
      end
      b[3:0] = epoch;
      b[12:4] = slot;
      b[13] = final_status;
      b[23:16] = status;
      b[127:64] = handle;
      return b;
    endfunction

    function void cs_push(longint due, bit [127:0] data, bit has_follow = 0, bit [127:0] follow = 0);
      cs_item_t it;
      it.due = due;
      it.data = data;
      it.has_follow = has_follow;
      it.follow = follow;
      if (cp_hold)
        cs_held.push_back(it);
      else
        cs_pending.push_back(it);
    endfunction

    function void cp_schedule(iser_task tk);
      longint     due;
      bit [63:0]  handle;
      due = now + rand_range(cp_delay_min, cp_delay_max);
      handle = rand64();
      case (tk.answer)
        ANSWER_START:
          cs_push(due, cs_beat(tk.epoch, tk.slot, 0, junk ? 8'($urandom) : 8'h00, handle));
        ANSWER_FINAL:
          cs_push(due, cs_beat(tk.epoch, tk.slot, 1, tk.final_status, junk ? rand64() : 64'h0));
        ANSWER_START_FINAL:
          cs_push(due, cs_beat(tk.epoch, tk.slot, 0, 8'h00, handle), 1, cs_beat(tk.epoch, tk.slot, 1, tk.final_status, 64'h0));
        ANSWER_DOUBLE:
          cs_push(due, cs_beat(tk.epoch, tk.slot, 0, 8'h00, handle), 1, cs_beat(tk.epoch, tk.slot, 0, 8'h00, ~handle));
        ANSWER_START_STRAY:
          cs_push(due, cs_beat(tk.epoch, tk.slot, 0, 8'h00, handle), 1, cs_beat(tk.epoch, tk.slot, 1, 8'h02, 64'h0));
        ANSWER_FINAL_STRAY:
          cs_push(due, cs_beat(tk.epoch, tk.slot, 1, tk.final_status, 64'h0), 1, cs_beat(tk.epoch, tk.slot, 0, 8'h00, handle));
        default: begin end
      endcase
    endfunction

    function void cp_release();
      while (cs_held.size() > 0) begin
        cs_item_t it;
        it = cs_held.pop_front();
        it.due = now + rand_range(cp_delay_min, cp_delay_max);
        cs_pending.push_back(it);
      end
    endfunction

    function bit cs_pick(output cs_item_t item);
      int best;
      best = -1;
      foreach (cs_pending[i])
        if (cs_pending[i].due <= now && (best < 0 || cs_pending[i].due < cs_pending[best].due))
          best = i;
      if (best < 0)
        return 0;
      item = cs_pending[best];
      cs_pending.delete(best);
      return 1;
    endfunction

    // --------------------------------------------------------------------------
    // Transport engine
    // --------------------------------------------------------------------------

    // A reliable connection reports in posting order. An error moves it to a
    // flushing state in which every later work request is reported with error,
    // until its queue has run empty; the next work request then finds the
    // connection re-established.
    function void transport_post(bit [255:0] d, iser_task tk);
      tc_item_t it;
      int       s;
      int       latency;
      s = d[204:199];
      it.wr_id = d[236:205];
      it.signaled = d[198];
      it.error = 0;
      if (conn_flush[s]) begin
        it.error = 1;
        latency = 2;
      end else begin
        if (tp_err_armed && tk != null)
          if (tk.itt == tp_err_itt && int'(it.wr_id[11:0]) == tp_err_seq) begin
            it.error = 1;
            tp_err_armed = 0;
          end
        if (!it.error && tp_err_rate > 0 && $urandom_range(9999, 0) < tp_err_rate)
          it.error = 1;
        if (it.error)
          conn_flush[s] = 1;
        latency = rand_range(tp_lat_min, tp_lat_max);
      end
      it.due = (conn_due[s] > now + latency) ? conn_due[s] : now + latency;
      conn_due[s] = it.due;
      conn_q[s].push_back(it);
    endfunction

    function bit tc_pick(output bit [63:0] data);
      tc_item_t it;
      int       s;
      if (tc_extra.size() > 0 && tc_extra[0].due <= now) begin
        data = tc_extra.pop_front().data;
        return 1;
      end
      for (int i = 0; i < SESSIONS; i++) begin
        s = (tc_rr + i) % SESSIONS;
        while (conn_q[s].size() > 0 && conn_q[s][0].due <= now) begin
          it = conn_q[s].pop_front();
          if (conn_q[s].size() == 0)
            conn_flush[s] = 0;
          if (it.signaled || it.error) begin
            data = {junk ? 31'($urandom) : 31'h0, it.error, it.wr_id};
            tc_rr = (s + 1) % SESSIONS;
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit transport_empty();
      if (tc_presenting || tc_extra.size() > 0)
        return 0;
      for (int s = 0; s < SESSIONS; s++)
        if (conn_q[s].size() > 0)
          return 0;
      return 1;
    endfunction

    // --------------------------------------------------------------------------
    // Core reset of the bench's stream ends
    // --------------------------------------------------------------------------

    function void bench_core_reset(bit discard);
      rx_queue.delete();
      rx_beat = 0;
      rx_presenting = 0;
      rs_index = 0;
      rs_first_seen = 0;
      p_wr_valid = 0;
      p_rs_valid = 0;
      p_cq_valid = 0;
      cq_first_seen = 0;

      // Reports and statuses from before the reset are kept for late delivery,
      // unless both resets act together and the epoch starts again.
      if (tc_presenting && !discard)
        tc_stale.push_back(tc_tdata);
      tc_presenting = 0;
      for (int s = 0; s < SESSIONS; s++) begin
        while (conn_q[s].size() > 0) begin
          tc_item_t it;
          it = conn_q[s].pop_front();
          if (!discard && (it.signaled || it.error))
            tc_stale.push_back({31'h0, it.error, it.wr_id});
        end
        conn_flush[s] = 0;
        conn_due[s] = 0;
      end
      tc_extra.delete();
      if (cs_presenting && !discard)
        cs_stale.push_back(cs_tdata);
      cs_presenting = 0;
      cs_cur_has_follow = 0;
      cs_follow_ready = 0;
      foreach (cs_pending[i])
        if (!discard)
          cs_stale.push_back(cs_pending[i].data);
      foreach (cs_held[i])
        if (!discard)
          cs_stale.push_back(cs_held[i].data);
      cs_pending.delete();
      cs_held.delete();
      if (discard) begin
        tc_stale.delete();
        cs_stale.delete();
      end
    endfunction

    function void deliver_stale();
      tc_report_t r;
      cs_item_t   c;
      while (tc_stale.size() > 0) begin
        r.due = now + rand_range(1, 200);
        r.data = tc_stale.pop_front();
        tc_extra.push_back(r);
      end
      while (cs_stale.size() > 0) begin
        c.due = now + rand_range(1, 200);
        c.data = cs_stale.pop_front();
        c.has_follow = 0;
        c.follow = 0;
        cs_pending.push_back(c);
      end
    endfunction

    // --------------------------------------------------------------------------
    // Observation at each rising edge
    // --------------------------------------------------------------------------

    function void check_defined();
      if (!outputs_defined)
        return;
      if (core_rst_n && now - core_release_t > 2)
        if ($isunknown({s_rx_tready, s_wr_tvalid, s_tc_tready, s_rs_tvalid, s_cq_tvalid, s_cs_tready}))
          bench_fail("a stream valid or ready output is unknown");
      if (ctrl_rst_n && now - ctrl_release_t > 2)
        if ($isunknown({s_awready, s_wready, s_bvalid, s_arready, s_rvalid}))
          bench_fail("a control port ready or valid output is unknown");
    endfunction

    function void check_reset_outputs();
      if (!core_rst_n && now - core_reset_t > RESET_GRACE)
        if (s_rx_tready || s_wr_tvalid || s_tc_tready || s_rs_tvalid || s_cq_tvalid || s_cs_tready)
          bench_fail($sformatf("core port active in reset: rx_tready %0b wr_tvalid %0b tc_tready %0b rs_tvalid %0b cq_tvalid %0b cs_tready %0b",
                               s_rx_tready, s_wr_tvalid, s_tc_tready, s_rs_tvalid, s_cq_tvalid, s_cs_tready));
      if (!ctrl_rst_n && now - ctrl_reset_t > RESET_GRACE)
        if (s_awready || s_wready || s_bvalid || s_arready || s_rvalid)
          bench_fail("control port ready or valid in reset");
    endfunction

    function void check_stable();
      bit [72:0] rs_side;
      rs_side = {s_rs_tkeep, s_rs_tlast, s_rs_tuser};
      if (core_rst_n && now - core_release_t > 1) begin
        if (p_wr_valid && !p_wr_taken && (!s_wr_tvalid || s_wr_tdata != p_wr_data))
          bench_fail("wr_tvalid or wr_tdata changed before the transfer");
        if (p_rs_valid && !p_rs_taken && (!s_rs_tvalid || s_rs_tdata != p_rs_data || rs_side != p_rs_side))
          bench_fail("rs_ beat changed before the transfer");
        if (p_cq_valid && !p_cq_taken && (!s_cq_tvalid || s_cq_tdata != p_cq_data))
          bench_fail("cq_tvalid or cq_tdata changed before the transfer");
      end
      p_wr_valid = core_rst_n && s_wr_tvalid;
      p_wr_taken = s_wr_tvalid && wr_tready;
      p_wr_data = s_wr_tdata;
      p_rs_valid = core_rst_n && s_rs_tvalid;
      p_rs_taken = s_rs_tvalid && rs_tready;
      p_rs_data = s_rs_tdata;
      p_rs_side = rs_side;
      p_cq_valid = core_rst_n && s_cq_tvalid;
      p_cq_taken = s_cq_tvalid && cq_tready;
      p_cq_data = s_cq_tdata;
    endfunction

    function void observe();
      iser_task tk;
      int       kind;
      int       verdict;
      rx_packet head;

      check_defined();
      check_reset_outputs();
      check_stable();

      // Receive stream
      rx_taken_index = -1;
      if (rx_tvalid && s_rx_tready && core_rst_n) begin
        rx_presenting = 0;
        rx_taken_index = rx_beat;
        last_progress = now;
        head = rx_queue[0];
        if (head.last[rx_beat]) begin
          rx_last_t = now;
          verdict = model.on_rx_packet(head, now);
          if (head.tag >= 0 && verdict != head.tag)
            bench_fail($sformatf("bench: packet meant to give verdict %0d gave %0d", head.tag, verdict));
          void'(rx_queue.pop_front());
          rx_beat = 0;
        end else begin
          rx_beat++;
        end
      end

      // Work requests
      if (s_wr_tvalid && wr_tready && core_rst_n) begin
        last_progress = now;
        if ($isunknown(s_wr_tdata))
          bench_fail("wr_tdata unknown in a transfer");
        if (wr_first_t < 0)
          wr_first_t = now;
        if (now >= wr_window_start && now < wr_window_end)
          wr_window_count++;
        if (trace)
          $display("TRACE %0d wr %064h", now, s_wr_tdata);
        tk = model.on_wr(s_wr_tdata, now);
        transport_post(s_wr_tdata, tk);
      end

      // Transport completions
      if (tc_tvalid && s_tc_tready && core_rst_n) begin
        last_progress = now;
        if (trace)
          $display("TRACE %0d tc %016h", now, tc_tdata);
        tc_taken_t = now;
        void'(model.on_tc(tc_tdata, now));
        tc_presenting = 0;
      end

      // Response sends
      if (core_rst_n) begin
        if (s_rs_tvalid && rs_index == 0 && !rs_first_seen) begin
          rs_first_seen = 1;
          rs_t_first = now;
        end
        if (s_rs_tvalid && rs_tready) begin
          last_progress = now;
          if ($isunknown({s_rs_tdata, s_rs_tkeep, s_rs_tlast, s_rs_tuser}))
            bench_fail("rs_ beat unknown in a transfer");
          if (rs_index == 0)
            rs_user = s_rs_tuser;
          else if (s_rs_tuser != rs_user)
            bench_fail($sformatf("rs_tuser %010h on beat %0d differs from %010h on beat 0", s_rs_tuser, rs_index, rs_user));
          rs_data[rs_index] = s_rs_tdata;
          rs_keep[rs_index] = s_rs_tkeep;
          if (s_rs_tlast || rs_index == 2) begin
            if (!s_rs_tlast)
              bench_fail("rs_tlast missing on beat 2");
            else if (rs_index != 2)
              bench_fail($sformatf("rs_tlast on beat %0d", rs_index));
            if (trace)
              $display("TRACE %0d rs %0h user %010h", now, {rs_data[2][95:0], rs_data[1], rs_data[0]}, rs_user);
            if (s_rs_tlast && rs_index == 2)
              model.on_rs(rs_data[0], rs_data[1], rs_data[2], rs_keep[0], rs_keep[1], rs_keep[2], rs_user, rs_t_first, now);
            rs_index = 0;
            rs_first_seen = 0;
          end else begin
            rs_index++;
          end
        end
      end

      // Command queue
      if (s_cq_tvalid && !cq_first_seen) begin
        cq_first_seen = 1;
        cq_first = now;
      end
      if (s_cq_tvalid && cq_tready) begin
        if (!core_rst_n) begin
          bench_fail("cq_ transfer while the core is in reset");
        end else begin
          last_progress = now;
          if ($isunknown(s_cq_tdata))
            bench_fail("cq_tdata unknown in a transfer");
          if (trace)
            $display("TRACE %0d cq %064h first %0d", now, s_cq_tdata, cq_first);
          tk = model.on_cq(s_cq_tdata, now, cq_prev_first, kind);
          if (kind == 1)
            cq_prev_first = cq_first;
          cq_first_seen = 0;
          if (kind == 0) begin
            cq_cmd_count++;
            if (tk != null)
              cp_schedule(tk);
          end
        end
      end

      // Command status
      if (cs_tvalid && s_cs_tready) begin
        cs_presenting = 0;
        if (cs_cur_has_follow) begin
          cs_follow_ready = 1;
          cs_follow_data = cs_cur_follow;
          cs_cur_has_follow = 0;
        end
        if (!core_rst_n) begin
          bench_fail("cs_ transfer while the core is in reset");
        end else begin
          last_progress = now;
          if (trace)
            $display("TRACE %0d cs %032h", now, cs_tdata);
          if (model.on_cs(cs_tdata, now) && cs_tdata[13])
            cs_final_taken++;
        end
      end
    endfunction

    // --------------------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------------------

    function void assert_resets(int kind);
      bit both;
      both = (kind == RESET_BOTH) || ((kind & RESET_CORE) && ctrl_reset_left > 0) ||
             ((kind & RESET_CTRL) && core_reset_left > 0);
      if (kind & RESET_CTRL) begin
        ctrl_reset_left = RESET_CYCLES;
        ctrl_reset_t = now;
        model.ctrl_reset(now);
      end
      if (kind & RESET_CORE) begin
        core_reset_left = RESET_CYCLES;
        core_reset_t = now;
        model.core_reset(now);
      end
      if (kind & RESET_CORE)
        bench_core_reset(both);
      else if (both)
        bench_core_reset(1);
      resets_done++;
    endfunction

    function void reset_step();
      int kind;

      if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
          model.core_release(now);
          core_release_t = now;
        end
      end
      if (ctrl_reset_left > 0) begin
        ctrl_reset_left--;
        if (ctrl_reset_left == 0) begin
          model.ctrl_release(now);
          ctrl_release_t = now;
        end
      end

      kind = 0;

      // Requested reset on a chosen phase of ctrl_clk
      if (reset_request != 0 && (reset_parity < 0 || reset_parity == int'(now[0]))) begin
        kind = reset_request;
        reset_request = 0;
      end

      // Core reset right after beat arm_rx_beat of a packet was taken
      if (arm_rx_beat >= 0 && rx_taken_index == arm_rx_beat) begin
        kind |= RESET_CORE;
        arm_rx_beat = -1;
      end

      // Core reset while a response beat waits
      if (rs_hold_left > 0) begin
        rs_hold_left--;
        if (rs_hold_left == 0)
          kind |= RESET_CORE;
      end

      // Reset a chosen number of cycles after a SESSION_CMD handshake
      if (arm_cmd_kind != 0 && arm_cmd_at < 0 && axil_awvalid && s_awready && axil_awaddr[11:2] == A_CMD[11:2] && ctrl_rst_n && now[0])
        arm_cmd_at = now + arm_cmd_offset;
      if (arm_cmd_kind != 0 && arm_cmd_at >= 0 && now >= arm_cmd_at) begin
        kind |= arm_cmd_kind;
        arm_cmd_kind = 0;
        arm_cmd_at = -1;
      end

      if (kind != 0)
        assert_resets(kind);

      d_core_rst_n = (core_reset_left == 0);
      d_ctrl_rst_n = (ctrl_reset_left == 0);
    endfunction

    // --------------------------------------------------------------------------
    // Drive values for the next cycle
    // --------------------------------------------------------------------------

    function void drive_step();
      bit          up;
      bit          east_quiet;
      bit [63:0]   report;
      cs_item_t    status_item;
      rx_packet    head;

      up = d_core_rst_n;
      east_quiet = !up && (now - core_reset_t < RESET_GRACE);

      if (up)
        gen_step();

      // Receive stream
      if (!up) begin
        d_rx_tvalid = 0;
      end else if (rx_presenting) begin
        d_rx_tvalid = 1;
      end else if (rx_queue.size() > 0 && !chance(rx_gap_pct)) begin
        head = rx_queue[0];
        d_rx_tvalid = 1;
        d_rx_tdata = head.data[rx_beat];
        d_rx_tkeep = head.keep[rx_beat];
        d_rx_tlast = head.last[rx_beat];
        d_rx_tuser = head.user[rx_beat];
        rx_presenting = 1;
      end else begin
        d_rx_tvalid = 0;
      end
      if (!d_rx_tvalid && junk) begin
        d_rx_tdata = {8{$urandom}};
        d_rx_tkeep = $urandom;
        d_rx_tlast = 1'($urandom);
        d_rx_tuser = 8'($urandom);
      end

      // Transport completions
      if (!up) begin
        d_tc_tvalid = 0;
      end else if (tc_presenting) begin
        d_tc_tvalid = 1;
      end else if (!chance(tc_gap_pct) && tc_pick(report)) begin
        d_tc_tvalid = 1;
        d_tc_tdata = report;
        tc_presenting = 1;
      end else begin
        d_tc_tvalid = 0;
      end
      if (!d_tc_tvalid && junk)
        d_tc_tdata = {$urandom, $urandom};

      // Command status; offered during a core reset to see that it is not taken
      if (east_quiet) begin
        d_cs_tvalid = 0;
      end else if (cs_presenting) begin
        d_cs_tvalid = 1;
      end else if (cs_follow_ready) begin
        d_cs_tvalid = 1;
        d_cs_tdata = cs_follow_data;
        cs_follow_ready = 0;
        cs_cur_has_follow = 0;
        cs_presenting = 1;
      end else if (!chance(cs_gap_pct) && cs_pick(status_item)) begin
        d_cs_tvalid = 1;
        d_cs_tdata = status_item.data;
        cs_cur_has_follow = status_item.has_follow;
        cs_cur_follow = status_item.follow;
        cs_presenting = 1;
      end else begin
        d_cs_tvalid = 0;
      end
      if (!d_cs_tvalid && junk)
        d_cs_tdata = {4{$urandom}};

      // Sinks
      d_wr_tready = up && chance(wr_ready_pct);
      // A response held in beat arm_rs_beat, then a core reset
      if (arm_rs_beat >= 0 && rs_index == arm_rs_beat && s_rs_tvalid && up) begin
        arm_rs_beat = -1;
        rs_hold_left = 3;
      end
      if (rs_hold_left > 0 || (arm_rs_beat >= 0 && rs_index >= arm_rs_beat))
        d_rs_tready = 0;
      else
        d_rs_tready = up && chance(rs_ready_pct);
      d_cq_tready = !east_quiet && !cq_block && chance(cq_ready_pct);

      // Hold a task's response and notice until both wait, then release them
      // align_offset cycles apart
      if (align_armed && up) begin
        if (align_t < 0 && s_rs_tvalid && s_cq_tvalid)
          align_t = now;
        d_rs_tready = (align_t >= 0);
        d_cq_tready = (align_t >= 0) && (now >= align_t + align_offset);
      end
    endfunction


    bit         mw_request;
    bit         mw_busy;
    bit [11:0]  mw_addr;
    bit [31:0]  mw_data;
    bit [3:0]   mw_strb;
    int         mw_order;
    bit [1:0]   mw_resp;
    bit         mw_aborted;
    int         mw_state;
    int         mw_cycles;
    bit         mw_aw_done;
    bit         mw_w_done;

    bit         mr_request;
    bit         mr_busy;
    bit [11:0]  mr_addr;
    bit [31:0]  mr_data;
    bit [1:0]   mr_resp;
    bit         mr_aborted;
    int         mr_state;
    int         mr_cycles;
    bit         mr_seen;
    bit [33:0]  mr_first;

    function void write_engine();
      if (mw_state != 0 && !ctrl_rst_n) begin
        n_axil_awvalid = 1'b0;
        n_axil_wvalid = 1'b0;
        n_axil_bready = 1'b0;
        axil_wait_b = 0;
        mw_aborted = 1;
        mw_state = 0;
        mw_busy = 0;
      end else begin
        case (mw_state)
          0: if (mw_request) begin
            mw_request = 0;
            mw_aborted = 0;
            mw_resp = 2'b11;
            mw_aw_done = 0;
            mw_w_done = 0;
            mw_cycles = 0;
            if (mw_order != 2) begin
              n_axil_awvalid = 1'b1;
              n_axil_awaddr = mw_addr;
            end
            if (mw_order != 1) begin
              n_axil_wvalid = 1'b1;
              n_axil_wdata = mw_data;
              n_axil_wstrb = mw_strb;
            end
            mw_state = 1;
          end
          1: begin
            mw_cycles++;
            if (axil_awvalid && s_awready) begin
              mw_aw_done = 1;
              n_axil_awvalid = 1'b0;
            end
            if (axil_wvalid && s_wready) begin
              mw_w_done = 1;
              n_axil_wvalid = 1'b0;
            end
            if (mw_order == 1 && !mw_w_done && !axil_wvalid && mw_cycles == 2) begin
              n_axil_wvalid = 1'b1;
              n_axil_wdata = mw_data;
              n_axil_wstrb = mw_strb;
            end
            if (mw_order == 2 && !mw_aw_done && !axil_awvalid && mw_cycles == 2) begin
              n_axil_awvalid = 1'b1;
              n_axil_awaddr = mw_addr;
            end
            if (mw_aw_done && mw_w_done) begin
              axil_wait_b = 1;
              n_axil_bready = chance(axil_ready_pct);
              mw_cycles = 0;
              mw_state = 2;
            end else if (mw_cycles > 400) begin
              abort_run($sformatf("control port write to %03h not taken", mw_addr));
            end
          end
          default: begin
            mw_cycles++;
            if (axil_bready && s_bvalid) begin
              if ($isunknown(s_bresp))
                bench_fail("axil_bresp unknown");
              mw_resp = s_bresp;
              n_axil_bready = 1'b0;
              axil_wait_b = 0;
              mw_state = 0;
              mw_busy = 0;
            end else begin
              n_axil_bready = chance(axil_ready_pct);
              if (mw_cycles > 400)
                abort_run($sformatf("no write response for %03h", mw_addr));
            end
          end
        endcase
      end
    endfunction

    function void read_engine();
      if (mr_state != 0 && !ctrl_rst_n) begin
        n_axil_arvalid = 1'b0;
        n_axil_rready = 1'b0;
        axil_wait_r = 0;
        mr_aborted = 1;
        mr_state = 0;
        mr_busy = 0;
      end else begin
        case (mr_state)
          0: if (mr_request) begin
            mr_request = 0;
            mr_aborted = 0;
            mr_resp = 2'b11;
            mr_data = 0;
            mr_cycles = 0;
            n_axil_arvalid = 1'b1;
            n_axil_araddr = mr_addr;
            mr_state = 1;
          end
          1: begin
            mr_cycles++;
            if (axil_arvalid && s_arready) begin
              n_axil_arvalid = 1'b0;
              axil_wait_r = 1;
              n_axil_rready = chance(axil_ready_pct);
              mr_cycles = 0;
              mr_seen = 0;
              mr_state = 2;
            end else if (mr_cycles > 400) begin
              abort_run($sformatf("control port read of %03h not taken", mr_addr));
            end
          end
          default: begin
            mr_cycles++;
            if (s_rvalid) begin
              if (mr_seen && {s_rresp, s_rdata} != mr_first)
                bench_fail($sformatf("axil_rdata changed before the transfer on a read of %03h", mr_addr));
              if (!mr_seen)
                mr_first = {s_rresp, s_rdata};
              mr_seen = 1;
            end else if (mr_seen) begin
              bench_fail("axil_rvalid dropped before the transfer");
            end
            if (axil_rready && s_rvalid) begin
              if ($isunknown({s_rresp, s_rdata}))
                bench_fail($sformatf("axil_rdata unknown on a read of %03h", mr_addr));
              mr_data = s_rdata;
              mr_resp = s_rresp;
              n_axil_rready = 1'b0;
              axil_wait_r = 0;
              mr_state = 0;
              mr_busy = 0;
            end else begin
              n_axil_rready = chance(axil_ready_pct);
              if (mr_cycles > 400)
                abort_run($sformatf("no read data for %03h", mr_addr));
            end
          end
        endcase
      end
    endfunction


    task axil_write(input bit [11:0] addr, input bit [31:0] data, output bit [1:0] resp,
                              output bit aborted, input int order = 0, input bit [3:0] strb = 4'hF);
      while (mw_busy)
        @(core_tick);
      mw_addr = addr;
      mw_data = data;
      mw_strb = strb;
      mw_order = order;
      mw_busy = 1;
      mw_request = 1;
      while (mw_busy)
        @(core_tick);
      resp = mw_resp;
      aborted = mw_aborted;
    endtask

    task axil_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit aborted);
      while (mr_busy)
        @(core_tick);
      mr_addr = addr;
      mr_busy = 1;
      mr_request = 1;
      while (mr_busy)
        @(core_tick);
      data = mr_data;
      resp = mr_resp;
      aborted = mr_aborted;
    endtask


    // --------------------------------------------------------------------------
    // Registers
    // --------------------------------------------------------------------------


    function bit [31:0] status_value(bit op_busy, bit op_failed, bit op_dropped);
      return {21'h0, op_dropped, op_failed, op_busy, model.epoch, 3'h0, !core_rst_n};
    endfunction

    task reg_write(bit [11:0] addr, bit [31:0] data, bit [1:0] expect_resp = 2'b00, int order = 0,
                             bit [3:0] strb = 4'hF);
      bit [1:0] resp;
      bit       aborted;
      axil_write(addr, data, resp, aborted, order, strb);
      if (aborted)
        return;
      if (resp != expect_resp)
        bench_fail($sformatf("write of %08h to %03h answered %0b, expected %0b", data, addr, resp, expect_resp));
      if (resp == 2'b00)
        case ({addr[11:2], 2'b00})
          A_SEL:        model.session_sel = data[5:0];
          A_STAGE_EXP:  model.stage_exp = data;
          A_STAGE_MAX:  model.stage_max = data;
          A_STAGE_STAT: model.stage_stat = data;
          default: begin end
        endcase
    endtask

    task reg_read(bit [11:0] addr, output bit [31:0] data);
      bit [1:0] resp;
      bit       aborted;
      axil_read(addr, data, resp, aborted);
      if (!aborted && resp != 2'b00)
        bench_fail($sformatf("read of %03h answered %0b", addr, resp));
    endtask

    task reg_expect(bit [11:0] addr, bit [31:0] expected, string what);
      bit [31:0] value;
      reg_read(addr, value);
      if (value != expected)
        bench_fail($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, value, expected));
    endtask

    task read_status(output bit [31:0] value);
      reg_read(A_STATUS, value);
    endtask

    // Polls STATUS until op_busy clears
    task wait_op(output bit [31:0] status);
      int polls;
      polls = 0;
      forever begin
        read_status(status);
        if (!status[8])
          break;
        polls++;
        if (polls > 200) begin
          abort_run("STATUS.op_busy never clears");
          return;
        end
      end
      op_failed_seen = status[9];
      op_dropped_seen = status[10];
    endtask

    task check_flags();
      cycles(10);
      reg_expect(A_OPEN_LO, model.open_flags(0), "OPEN_LO");
      reg_expect(A_OPEN_HI, model.open_flags(1), "OPEN_HI");
      reg_expect(A_CLOSING_LO, model.closing_flags(0), "CLOSING_LO");
      reg_expect(A_CLOSING_HI, model.closing_flags(1), "CLOSING_HI");
    endtask

    task check_readback();
      reg_expect(A_RB_EXP, model.rb_exp, "RB_EXPCMDSN");
      reg_expect(A_RB_MAX, model.rb_max, "RB_MAXCMDSN");
      reg_expect(A_RB_STAT, model.rb_stat, "RB_STATSN");
      reg_expect(A_RB_OUT, {22'h0, model.rb_outstanding}, "RB_OUTSTANDING");
    endtask

    // One session operation, checked against the model when it is done
    task session_cmd(int op, int s);
      bit [31:0] status;
      bit        expect_fail;
      if (model.session_sel != s)
        reg_write(A_SEL, s);
      reg_write(A_CMD, op);
      wait_op(status);
      expect_fail = model.session_op(op, s);
      if (status[9] != expect_fail || status[10])
        bench_fail($sformatf("session %0d operation %0d: STATUS %08h, expected op_failed %0d", s, op, status, expect_fail));
      if (op == 3 && !expect_fail)
        check_readback();
    endtask

    task open_session(int s, bit [31:0] exp_cmdsn, bit [31:0] max_cmdsn, bit [31:0] stat_sn);
      if (model.stage_exp != exp_cmdsn)
        reg_write(A_STAGE_EXP, exp_cmdsn);
      if (model.stage_max != max_cmdsn)
        reg_write(A_STAGE_MAX, max_cmdsn);
      if (model.stage_stat != stat_sn)
        reg_write(A_STAGE_STAT, stat_sn);
      session_cmd(1, s);
      gen_cmdsn[s] = model.s_exp[s];
    endtask

    task open_sessions(int first, int count, int window);
      for (int s = first; s < first + count; s++) begin
        bit [31:0] e;
        e = (s % 4 == 1) ? 32'hFFFF_FFF0 + s : $urandom;
        open_session(s, e, e + window - 1, (s % 4 == 2) ? 32'hFFFF_FFF8 : $urandom);
      end
    endtask

    task check_counters(string when);
      string names[COUNTERS] = '{"CMD_ACCEPTED", "CMD_MALFORMED", "CMD_WINDOW_DROP", "WR_ISSUED", "RESP_SENT",
                                 "TC_ERROR", "TC_DROPPED", "CS_DROPPED", "NOTICE_SENT"};
      bit [31:0] value;
      for (int k = 0; k < COUNTERS; k++) begin
        reg_read(A_COUNTERS + 12'(4 * k), value);
        if (!model.counter_ok(k, value))
          bench_fail($sformatf("%s: %s reads %0d, expected %0d to %0d", when, names[k], value, model.cnt_low[k], model.cnt_high[k]));
      end
    endtask

    // --------------------------------------------------------------------------
    // Sequencing helpers
    // --------------------------------------------------------------------------

    task cycles(int n);
      repeat (n) @(core_tick);
    endtask

    function bit bench_quiet();
      return model.idle() && rx_queue.size() == 0 && !rx_presenting && cs_pending.size() == 0 &&
             cs_held.size() == 0 && !cs_presenting && transport_empty() && rs_index == 0;
    endfunction

    task wait_quiet(int limit, string what);
      int n;
      n = 0;
      while (!bench_quiet()) begin
        @(core_tick);
        n++;
        if (n > limit) begin
          abort_run($sformatf("%s: not quiet after %0d cycles", what, limit));
          return;
        end
      end
      cycles(16);
    endtask

    task wait_sent(int limit);
      int n;
      n = 0;
      while (rx_queue.size() > 0 || rx_presenting) begin
        @(core_tick);
        n++;
        if (n > limit) begin
          abort_run("receive stream does not take the queued packets");
          return;
        end
      end
      cycles(DECIDE_CYCLES);
    endtask

    task wait_descriptors(int limit);
      int n;
      n = 0;
      wait_sent(limit);
      while (model.expect_cmd.size() > 0) begin
        @(core_tick);
        n++;
        if (n > limit) begin
          abort_run("accepted commands do not reach cq_");
          return;
        end
      end
    endtask

    task send(rx_packet pkt);
      rx_queue.push_back(pkt);
    endtask

    function rx_packet command(int s, int kind, int length, int answer, bit [7:0] status, int verdict);
      rx_packet pkt;
      pkt = make_command(s, gen_cmdsn[s], kind, length, answer, status, verdict);
      if (verdict == RX_ACCEPTED)
        gen_cmdsn[s] = gen_cmdsn[s] + 1;
      return pkt;
    endfunction

    task request_reset(int kind, int parity);
      int n;
      reset_parity = parity;
      reset_request = kind;
      n = resets_done;
      while (resets_done == n)
        @(core_tick);
    endtask

    task wait_reset_end();
      while (core_reset_left > 0 || ctrl_reset_left > 0)
        @(core_tick);
    endtask

    function void set_defaults();
      gen_on = 0;
      gen_interval = 8;
      gen_sessions.delete();
      gen_sizes.delete();
      gen_sizes.push_back(256);
      gen_read_pct = 50;
      gen_nodata_pct = 0;
      gen_fail_pct = 0;
      gen_limit = 0;
      gen_pattern = 0;
      gen_count = 0;
      gen_rr = 0;
      wr_ready_pct = 100;
      rs_ready_pct = 100;
      cq_ready_pct = 100;
      cq_block = 0;
      align_armed = 0;
      align_offset = 0;
      align_t = -1;
      rx_gap_pct = 0;
      tc_gap_pct = 0;
      cs_gap_pct = 0;
      junk = 0;
      cp_delay_min = 2;
      cp_delay_max = 8;
      cp_hold = 0;
      tp_lat_min = 16;
      tp_lat_max = 64;
      tp_err_rate = 0;
      tp_err_armed = 0;
      axil_ready_pct = 100;
    endfunction

    function void use_sessions(int first, int count);
      gen_sessions.delete();
      for (int s = first; s < first + count; s++)
        gen_sessions.push_back(s);
    endfunction

    task run_generator(int limit_cycles);
      longint stop;
      gen_next_t = now;
      gen_on = 1;
      stop = now + limit_cycles;
      while (now < stop && !(gen_limit > 0 && gen_count >= gen_limit))
        @(core_tick);
      gen_on = 0;
    endtask

    task print_figure(string name, real value);
      if (value == $floor(value))
        $display("FIGURE %s %0d", name, longint'(value));
      else
        $display("FIGURE %s %0.2f", name, value);
    endtask

    function new();
      model = new();
      finished = 0;
      now = 0;
      last_progress = 0;
      watchdog_limit = 60000;
      next_itt = 32'h1000_0000;
      set_defaults();
      rx_beat = 0;
      rx_taken_index = -1;
      rx_presenting = 0;
      rx_last_t = -1;
      cs_presenting = 0;
      cs_cur_has_follow = 0;
      cs_cur_follow = 0;
      cs_follow_ready = 0;
      cs_follow_data = 0;
      cs_final_taken = 0;
      cq_cmd_count = 0;
      cq_first_seen = 0;
      cq_first = 0;
      cq_prev_first = 0;
      tc_presenting = 0;
      tc_taken_t = -1;
      tc_rr = 0;
      wr_first_t = -1;
      wr_window_count = 0;
      wr_window_start = 0;
      wr_window_end = 0;
      rs_index = 0;
      rs_first_seen = 0;
      rs_t_first = 0;
      rs_user = 0;
      for (int s = 0; s < SESSIONS; s++) begin
        conn_due[s] = 0;
        conn_flush[s] = 0;
        gen_cmdsn[s] = 0;
      end
      reset_request = 0;
      reset_parity = -1;
      arm_rx_beat = -1;
      arm_rs_beat = -1;
      rs_hold_left = 0;
      arm_cmd_kind = 0;
      arm_cmd_offset = 0;
      arm_cmd_at = -1;
      resets_done = 0;
      outputs_defined = 0;
      p_wr_valid = 0;
      p_wr_taken = 0;
      p_wr_data = 0;
      p_rs_valid = 0;
      p_rs_taken = 0;
      p_rs_data = 0;
      p_rs_side = 0;
      p_cq_valid = 0;
      p_cq_taken = 0;
      p_cq_data = 0;
      axil_wait_b = 0;
      axil_wait_r = 0;
      op_failed_seen = 0;
      op_dropped_seen = 0;
      mw_request = 0;
      mw_busy = 0;
      mw_state = 0;
      mr_request = 0;
      mr_busy = 0;
      mr_state = 0;


      // Power-on: both resets from time 0 for the minimum length
      core_reset_left = RESET_CYCLES;
      ctrl_reset_left = RESET_CYCLES;
      core_reset_t = 0;
      ctrl_reset_t = 0;
      core_release_t = 0;
      ctrl_release_t = 0;
      resets_done = 1;
      d_core_rst_n = 0;
      d_ctrl_rst_n = 0;
      d_rx_tvalid = 0;
      d_rx_tdata = 0;
      d_rx_tkeep = 0;
      d_rx_tlast = 0;
      d_rx_tuser = 0;
      d_wr_tready = 0;
      d_tc_tvalid = 0;
      d_tc_tdata = 0;
      d_rs_tready = 0;
      d_cq_tready = 0;
      d_cs_tvalid = 0;
      d_cs_tdata = 0;
      core_rst_n = 0;
      ctrl_rst_n = 0;
      rx_tvalid = 0;
      rx_tdata = 0;
      rx_tkeep = 0;
      rx_tlast = 0;
      rx_tuser = 0;
      wr_tready = 0;
      tc_tvalid = 0;
      tc_tdata = 0;
      rs_tready = 0;
      cq_tready = 0;
      cs_tvalid = 0;
      cs_tdata = 0;
      axil_awvalid = 0;
      axil_awaddr = 0;
      axil_wvalid = 0;
      axil_wdata = 0;
      axil_wstrb = 0;
      axil_bready = 0;
      axil_arvalid = 0;
      axil_araddr = 0;
      axil_rready = 0;

      n_axil_awvalid = 0;
      n_axil_awaddr = 0;
      n_axil_wvalid = 0;
      n_axil_wdata = 0;
      n_axil_wstrb = 0;
      n_axil_bready = 0;
      n_axil_arvalid = 0;
      n_axil_araddr = 0;
      n_axil_rready = 0;
      edge_count = 0;
      test_name = "";
      trace = $test$plusargs("trace");
    endfunction

  endclass

endpackage
