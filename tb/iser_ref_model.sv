`timescale 1ns/1ps
// ============================================================================
// iser_ref_model.sv -- FERRET-ISER transaction-level reference model
// ============================================================================

package iser_ref_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes, codes and margins
  // --------------------------------------------------------------------------

  localparam int SLOTS    = 512;
  localparam int SESSIONS = 64;
  localparam int WR_BYTES = 4096;

  localparam int CNT_CMD_ACCEPTED    = 0;
  localparam int CNT_CMD_MALFORMED   = 1;
  localparam int CNT_CMD_WINDOW_DROP = 2;
  localparam int CNT_WR_ISSUED       = 3;
  localparam int CNT_RESP_SENT       = 4;
  localparam int CNT_TC_ERROR        = 5;
  localparam int CNT_TC_DROPPED      = 6;
  localparam int CNT_CS_DROPPED      = 7;
  localparam int CNT_NOTICE_SENT     = 8;
  localparam int COUNTERS            = 9;

  localparam int RX_ACCEPTED    = 0;
  localparam int RX_MALFORMED   = 1;
  localparam int RX_WINDOW_DROP = 2;
  localparam int RX_DEFERRED    = 3;

  localparam int ANSWER_START       = 0;
  localparam int ANSWER_FINAL       = 1;
  localparam int ANSWER_START_FINAL = 2;
  localparam int ANSWER_DOUBLE      = 3;
  localparam int ANSWER_NONE        = 4;
  localparam int ANSWER_START_STRAY = 5;
  localparam int ANSWER_FINAL_STRAY = 6;

  // An internal decision (window check, report, status) is made within this
  // many cycles of its port transfer. Only events near a reset use it.
  localparam longint DECIDE_CYCLES = 32;
  localparam longint COUNT_CYCLES  = 4;

  // Events that may still land before the synchronized control reset release
  localparam longint CTRL_RELEASE_CYCLES = 12;

  // A slot freed this long before a command's last beat must be visible to
  // the allocator.
  localparam longint ALLOC_SLACK = 24;

  // A pending notice this old must go ahead of a notice for a higher slot
  localparam longint NOTICE_SLACK = 16;

  // Sixteen work requests per turn, plus the start latency of a new task
  localparam int TURN_LIMIT = 24;

  typedef bit [767:0] payload_t;

  // --------------------------------------------------------------------------
  // Field helpers
  // --------------------------------------------------------------------------

  function automatic bit serial_le(bit [31:0] a, bit [31:0] b);
    bit [31:0] distance;
    distance = b - a;
    return distance < 32'h8000_0000;
  endfunction

  function automatic bit [7:0] get_byte(payload_t p, int offset);
    return p[8*offset +: 8];
  endfunction

  function automatic bit [31:0] get_be32(payload_t p, int offset);
    return {p[8*offset +: 8], p[8*offset+8 +: 8], p[8*offset+16 +: 8], p[8*offset+24 +: 8]};
  endfunction

  function automatic payload_t set_byte(payload_t p, int offset, bit [7:0] value);
    p[8*offset +: 8] = value;
    return p;
  endfunction

  function automatic payload_t set_be32(payload_t p, int offset, bit [31:0] value);
    for (int i = 0; i < 4; i++)
      p[8*(offset+i) +: 8] = value[8*(3-i) +: 8];
    return p;
  endfunction

  function automatic payload_t set_be64(payload_t p, int offset, bit [63:0] value);
    for (int i = 0; i < 8; i++)
      p[8*(offset+i) +: 8] = value[8*(7-i) +: 8];
    return p;
  endfunction

  function automatic bit zero_bytes(payload_t p, int first, int count);
    for (int i = first; i < first + count; i++)
      if (p[8*i +: 8] != 8'h00)
        return 1'b0;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Receive packet as sent by the bench's transport
  // --------------------------------------------------------------------------

  class rx_packet;
    bit [255:0] data[$];
    bit [31:0]  keep[$];
    bit         last[$];
    bit [7:0]   user[$];
    int         answer;
    bit [7:0]   status;
    int         tag;

    // Three beats of a 76-byte payload, with junk beyond byte 75
    function void from_payload(payload_t p, bit [7:0] session_user);
      data.delete();
      keep.delete();
      last.delete();
      user.delete();
      for (int b = 0; b < 3; b++) begin
        data.push_back(p[256*b +: 256]);
        keep.push_back(b == 2 ? 32'h0000_0FFF : 32'hFFFF_FFFF);
        last.push_back(b == 2);
        user.push_back(b == 0 ? session_user : 8'($urandom));
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Task record
  // --------------------------------------------------------------------------

  class iser_task;
    int unsigned serial;
    bit [31:0]   itt;
    bit [31:0]   cmdsn;
    bit [31:0]   stag;
    bit [63:0]   raddr;
    bit [63:0]   lun;
    bit [127:0]  cdb;
    bit [23:0]   edtl;
    bit [5:0]    session;
    bit          write;
    bit          nodata;
    int          answer;
    bit [7:0]    final_status;
    int          tag;

    longint      t_rx;
    longint      t_cq;
    longint      t_trigger;
    bit          trigger_final;

    int          slot = -1;
    bit [3:0]    epoch;
    bit          started;
    bit          answered;
    bit          failed;
    bit          responded;
    bit          notice_pending;
    bit          notice_taken;
    longint      t_notice_due;
    bit [63:0]   handle;
    int          wr_total;
    int          wr_next;
    bit [7:0]    resp_code;
    bit [7:0]    resp_status;
    bit [31:0]   exp_low;

    // Work requests of each long task at this task's last event
    int          turn_mark[int unsigned];
  endclass

  // --------------------------------------------------------------------------
  // Counter event, kept while a reset may still touch it
  // --------------------------------------------------------------------------

  typedef struct {
    int     kind;
    longint t_low;
    longint t_high;
    bit     certain;
    bit     internal;
  } count_event_t;

  // --------------------------------------------------------------------------
  // Engine model
  // --------------------------------------------------------------------------

  class iser_ref_model;

    // Session table, as far as the ports show it
    bit          s_open[SESSIONS];
    bit          s_closing[SESSIONS];
    bit [31:0]   s_exp[SESSIONS];
    bit [31:0]   s_exp_seen[SESSIONS];
    bit [31:0]   s_max[SESSIONS];
    bit [31:0]   s_stat[SESSIONS];
    int          s_outstanding[SESSIONS];
    int          s_triggered[SESSIONS];
    int          s_pending_cmds[SESSIONS];
    bit          s_resp_seen[SESSIONS];
    bit [31:0]   s_resp_exp[SESSIONS];

    // Window checks on one session held until a run has ordered them against
    // a session operation or a response
    int          defer_session = -1;
    rx_packet    deferred[$];
    longint      deferred_t[$];

    // Slots and tasks
    iser_task    slot_task[SLOTS];
    longint      slot_free_t[SLOTS];
    iser_task    expect_cmd[$];
    iser_task    by_itt[bit [31:0]];
    iser_task    issuing[$];
    iser_task    long_tasks[$];
    int unsigned task_serial;
    int          busy_count;

    // Control domain
    bit [3:0]    epoch;
    bit [31:0]   stage_exp;
    bit [31:0]   stage_max;
    bit [31:0]   stage_stat;
    bit [5:0]    session_sel;
    bit [31:0]   rb_exp;
    bit [31:0]   rb_max;
    bit [31:0]   rb_stat;
    bit [9:0]    rb_outstanding;
    bit          core_in_reset;
    bit          ctrl_in_reset;
    longint      ctrl_release_t;

    // Counters as a range, exact away from resets
    longint      cnt_low[COUNTERS];
    longint      cnt_high[COUNTERS];
    count_event_t recent[$];

    // Figures and results
    int          errors;
    int          max_latency;
    int          max_latency_tc;
    int          max_latency_cs;
    int          latency_samples;
    int          responses;
    int          notices;
    int          wr_count;
    longint      now;

    function new();
      for (int s = 0; s < SESSIONS; s++) begin
        s_open[s] = 0;
        s_closing[s] = 0;
        s_exp[s] = 0;
        s_exp_seen[s] = 0;
        s_max[s] = 0;
        s_stat[s] = 0;
        s_outstanding[s] = 0;
        s_triggered[s] = 0;
        s_pending_cmds[s] = 0;
        s_resp_seen[s] = 0;
        s_resp_exp[s] = 0;
      end
      for (int i = 0; i < SLOTS; i++) begin
        slot_task[i] = null;
        slot_free_t[i] = 0;
      end
      for (int k = 0; k < COUNTERS; k++) begin
        cnt_low[k] = 0;
        cnt_high[k] = 0;
      end
      task_serial = 0;
      busy_count = 0;
      epoch = 0;
      stage_exp = 0;
      stage_max = 0;
      stage_stat = 0;
      session_sel = 0;
      rb_exp = 0;
      rb_max = 0;
      rb_stat = 0;
      rb_outstanding = 0;
      core_in_reset = 1;
      ctrl_in_reset = 1;
      ctrl_release_t = 0;
      errors = 0;
      max_latency = 0;
      max_latency_tc = 0;
      max_latency_cs = 0;
      latency_samples = 0;
      responses = 0;
      notices = 0;
      wr_count = 0;
      now = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Slot state; the handle is tested on its own because the simulator may
    // evaluate both operands of && before a member access
    // ------------------------------------------------------------------------

    function bit notice_waiting(int slot);
      if (slot_task[slot] == null)
        return 0;
      return slot_task[slot].notice_pending;
    endfunction

    function bit status_taken(iser_task tk, bit [3:0] ep, bit final_status);
      if (tk == null)
        return 0;
      return ep == epoch && !tk.started && !tk.answered && (final_status || !tk.nodata);
    endfunction

    function bit report_taken(iser_task tk, bit [3:0] ep);
      if (tk == null)
        return 0;
      return ep == epoch && tk.started && !tk.answered;
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("MISMATCH cycle %0d: %s", now, message);
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    function void count_event(int kind, longint t, bit internal);
      count_event_t e;
      e.kind = kind;
      e.t_low = t;
      e.t_high = t + (internal ? DECIDE_CYCLES : COUNT_CYCLES);
      e.internal = internal;
      e.certain = !ctrl_in_reset && (t > ctrl_release_t + CTRL_RELEASE_CYCLES);
      if (e.certain)
        cnt_low[kind]++;
      cnt_high[kind]++;
      while (recent.size() > 0 && recent[0].t_low + DECIDE_CYCLES + 8 < t)
        void'(recent.pop_front());
      recent.push_back(e);
    endfunction

    function bit counter_ok(int kind, bit [31:0] value);
      longint v;
      v = value;
      return v >= cnt_low[kind] && v <= cnt_high[kind];
    endfunction

    // ------------------------------------------------------------------------
    // Receive stream
    // ------------------------------------------------------------------------

    // Window decision for a well-formed command, or -1 when the bench's own
    // view of MaxCmdSN cannot decide it
    function int window_decision(int s, bit [31:0] cmdsn);
      if (!s_open[s] || s_closing[s])
        return RX_WINDOW_DROP;
      if (cmdsn != s_exp[s])
        return RX_WINDOW_DROP;
      if (serial_le(cmdsn, s_max[s]))
        return RX_ACCEPTED;
      if (s_triggered[s] > 0 && serial_le(cmdsn, s_max[s] + s_triggered[s]))
        return -1;
      return RX_WINDOW_DROP;
    endfunction

    function bit can_send(int s, bit [31:0] cmdsn);
      return s_open[s] && !s_closing[s] && serial_le(cmdsn, s_max[s]);
    endfunction

    function int on_rx_packet(rx_packet pkt, longint t);
      payload_t   p;
      bit         malformed;
      bit [7:0]   iser_flags;
      bit [7:0]   opcode;
      bit [7:0]   bhs_flags;
      bit [31:0]  edtl;
      bit         rd;
      bit         wr;
      int         s;
      int         decision;
      iser_task   tk;

      now = t;
      malformed = 0;
      p = '0;

      // Beat structure
      if (pkt.data.size() != 3) begin
        malformed = 1;
      end else begin
        if (pkt.keep[0] != 32'hFFFF_FFFF || pkt.keep[1] != 32'hFFFF_FFFF || pkt.keep[2] != 32'h0000_0FFF)
          malformed = 1;
        p[255:0]   = pkt.data[0];
        p[511:256] = pkt.data[1];
        p[767:512] = pkt.data[2];
      end

      // Header fields
      if (!malformed) begin
        iser_flags = get_byte(p, 0);
        opcode     = get_byte(p, 28);
        bhs_flags  = get_byte(p, 29);
        edtl       = get_be32(p, 48);
        rd         = bhs_flags[6];
        wr         = bhs_flags[5];
        if (iser_flags[7:4] != 4'h1)
          malformed = 1;
        if (opcode != 8'h01)
          malformed = 1;
        if (!bhs_flags[7])
          malformed = 1;
        if (!zero_bytes(p, 32, 4))
          malformed = 1;
        if (rd && wr)
          malformed = 1;
        if (edtl >= 32'h0100_0000)
          malformed = 1;
        if (edtl != 0 && !rd && !wr)
          malformed = 1;
        if (rd && edtl != 0 && !iser_flags[2])
          malformed = 1;
        if (wr && edtl != 0 && !iser_flags[3])
          malformed = 1;
      end

      if (malformed) begin
        count_event(CNT_CMD_MALFORMED, t, 1);
        return RX_MALFORMED;
      end

      // Window check
      s = pkt.user[0][5:0];
      if (s == defer_session) begin
        deferred.push_back(pkt);
        deferred_t.push_back(t);
        return RX_DEFERRED;
      end
      decision = window_decision(s, get_be32(p, 52));
      if (decision < 0) begin
        fail($sformatf("bench: command on session %0d with CmdSN %08h meets a response in flight", s, get_be32(p, 52)));
        decision = RX_WINDOW_DROP;
      end
      if (decision == RX_WINDOW_DROP) begin
        count_event(CNT_CMD_WINDOW_DROP, t, 1);
        return RX_WINDOW_DROP;
      end

      // Accepted command
      tk = new();
      tk.serial  = task_serial++;
      tk.session = s;
      tk.itt     = get_be32(p, 44);
      tk.cmdsn   = get_be32(p, 52);
      tk.edtl    = edtl[23:0];
      tk.nodata  = (edtl == 0);
      tk.write   = !tk.nodata && wr;
      tk.lun     = p[36*8 +: 64];
      tk.cdb     = p[60*8 +: 128];
      if (tk.write) begin
        tk.stag  = get_be32(p, 4);
        tk.raddr = {get_be32(p, 8), get_be32(p, 12)};
      end else if (!tk.nodata) begin
        tk.stag  = get_be32(p, 16);
        tk.raddr = {get_be32(p, 20), get_be32(p, 24)};
      end
      tk.answer       = pkt.answer;
      tk.final_status = pkt.status;
      tk.tag          = pkt.tag;
      tk.t_rx         = t;
      tk.epoch        = epoch;
      if (by_itt.exists(tk.itt))
        fail($sformatf("bench: initiator task tag %08h reused while in flight", tk.itt));
      s_exp[s] = s_exp[s] + 1;
      s_outstanding[s]++;
      s_pending_cmds[s]++;
      expect_cmd.push_back(tk);
      count_event(CNT_CMD_ACCEPTED, t, 1);
      return RX_ACCEPTED;
    endfunction

    // Decides the oldest held window check against the session as it stands
    function int resolve_deferred();
      int     keep;
      longint keep_now;
      int     verdict;
      keep = defer_session;
      keep_now = now;
      defer_session = -1;
      verdict = on_rx_packet(deferred.pop_front(), deferred_t.pop_front());
      defer_session = keep;
      now = keep_now;
      return verdict;
    endfunction

    // ------------------------------------------------------------------------
    // Command queue
    // ------------------------------------------------------------------------

    function void try_free(iser_task tk, longint t);
      if (tk.slot < 0 || !tk.responded)
        return;
      if (tk.started && !tk.notice_taken)
        return;
      if (slot_task[tk.slot] == tk) begin
        slot_task[tk.slot] = null;
        slot_free_t[tk.slot] = t;
        busy_count--;
      end
    endfunction

    // Returns the task of a command descriptor or notice, null on a mismatch
    // t_chosen is the first cycle in which the previous notice was offered.
    // A notice is chosen into its own register while the one before it waits
    // in the output register, so only a notice pending before then must win.
    function iser_task on_cq(bit [255:0] d, longint t, longint t_chosen, output int kind);
      iser_task tk;
      int       slot;
      now = t;
      kind = d[1:0];
      slot = d[16:8];
      tk = null;

      if (kind == 0) begin
        if (expect_cmd.size() == 0) begin
          fail($sformatf("cq_: command descriptor for slot %0d with no accepted command", slot));
          return null;
        end
        tk = expect_cmd.pop_front();
        if (d[2] != tk.write || d[3] != tk.nodata || d[7:4] != epoch || d[22:17] != tk.session ||
            d[31:23] != 0 || d[55:32] != tk.edtl || d[63:56] != 0 || d[127:64] != tk.lun ||
            d[255:128] != tk.cdb)
          fail($sformatf("cq_: command descriptor %064h, expected write %0d nodata %0d epoch %0d session %0d length %0d lun %016h cdb %032h (ITT %08h)",
                         d, tk.write, tk.nodata, epoch, tk.session, tk.edtl, tk.lun, tk.cdb, tk.itt));
        if (slot_task[slot] != null)
          fail($sformatf("cq_: slot %0d allocated while it holds ITT %08h", slot, slot_task[slot].itt));
        for (int l = 0; l < slot; l++)
          if (slot_task[l] == null && slot_free_t[l] + ALLOC_SLACK <= tk.t_rx) begin
            fail($sformatf("cq_: slot %0d given while slot %0d has been free since cycle %0d (command taken at %0d)",
                           slot, l, slot_free_t[l], tk.t_rx));
            break;
          end
        tk.slot = slot;
        tk.t_cq = t;
        slot_task[slot] = tk;
        busy_count++;
        s_exp_seen[tk.session] = tk.cmdsn + 1;
        s_pending_cmds[tk.session]--;
        by_itt[tk.itt] = tk;
        return tk;
      end

      if (kind == 1) begin
        tk = slot_task[slot];
        if (!notice_waiting(slot)) begin
          fail($sformatf("cq_: notice for slot %0d with no notice pending", slot));
          return null;
        end
        if (d[2] != tk.write || d[3] != tk.failed || d[7:4] != epoch || d[22:17] != tk.session || d[255:23] != 0)
          fail($sformatf("cq_: notice %064h, expected write %0d error %0d epoch %0d session %0d",
                         d, tk.write, tk.failed, epoch, tk.session));
        for (int l = 0; l < slot; l++)
          if (notice_waiting(l) && slot_task[l].t_notice_due + NOTICE_SLACK <= t_chosen) begin
            fail($sformatf("cq_: notice for slot %0d ahead of slot %0d, pending since cycle %0d", slot, l, slot_task[l].t_notice_due));
            break;
          end
        tk.notice_pending = 0;
        tk.notice_taken = 1;
        notices++;
        count_event(CNT_NOTICE_SENT, t, 0);
        try_free(tk, t);
        return tk;
      end

      fail($sformatf("cq_: descriptor of kind %0d", kind));
      return null;
    endfunction

    // ------------------------------------------------------------------------
    // Command status
    // ------------------------------------------------------------------------

    function bit on_cs(bit [127:0] d, longint t);
      iser_task tk;
      int       slot;
      bit       final_status;
      now = t;
      slot = d[12:4];
      final_status = d[13];
      tk = slot_task[slot];

      if (status_taken(tk, d[3:0], final_status)) begin
        if (final_status) begin
          tk.answered = 1;
          tk.trigger_final = 1;
          tk.t_trigger = t;
          tk.resp_code = 8'h00;
          tk.resp_status = d[23:16];
          tk.exp_low = s_exp_seen[tk.session];
          s_triggered[tk.session]++;
        end else begin
          tk.started = 1;
          tk.handle = d[127:64];
          tk.wr_total = (int'(tk.edtl) + WR_BYTES - 1) / WR_BYTES;
          tk.wr_next = 0;
          foreach (long_tasks[i])
            tk.turn_mark[long_tasks[i].serial] = long_tasks[i].wr_next;
          issuing.push_back(tk);
          if (tk.wr_total > 16)
            long_tasks.push_back(tk);
        end
        return 1;
      end

      count_event(CNT_CS_DROPPED, t, 1);
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Work requests
    // ------------------------------------------------------------------------

    function void drop_issuing(iser_task tk);
      foreach (issuing[i])
        if (issuing[i] == tk) begin
          issuing.delete(i);
          break;
        end
      foreach (long_tasks[i])
        if (long_tasks[i] == tk) begin
          long_tasks.delete(i);
          break;
        end
    endfunction

    function iser_task on_wr(bit [255:0] d, longint t);
      iser_task   tk;
      bit [31:0]  wr_id;
      int         slot;
      int         k;
      bit [63:0]  offset;
      int         length;
      now = t;
      wr_count++;
      count_event(CNT_WR_ISSUED, t, 0);
      wr_id = d[236:205];
      slot = wr_id[21:13];
      k = wr_id[11:0];
      tk = slot_task[slot];

      if (d[255:237] != 0 || wr_id[31:26] != 0)
        fail($sformatf("wr_: reserved bits set in %064h", d));
      if (wr_id[25:22] != epoch)
        fail($sformatf("wr_: epoch %0d, expected %0d", wr_id[25:22], epoch));
      if (tk == null) begin
        fail($sformatf("wr_: work request for slot %0d, which has no started task", slot));
        return null;
      end
      if (!tk.started) begin
        fail($sformatf("wr_: work request for slot %0d, which has no started task", slot));
        return null;
      end
      if (tk.wr_next >= tk.wr_total) begin
        fail($sformatf("wr_: work request %0d for slot %0d after all %0d were issued", k, slot, tk.wr_total));
        return null;
      end

      offset = 64'(tk.wr_next) * WR_BYTES;
      length = int'(tk.edtl) - tk.wr_next * WR_BYTES;
      if (length > WR_BYTES)
        length = WR_BYTES;
      if (k != tk.wr_next || wr_id[12] != (tk.wr_next == tk.wr_total - 1) || d[198] != wr_id[12] ||
          d[63:0] != tk.raddr + offset || d[95:64] != tk.stag || d[159:96] != tk.handle ||
          d[183:160] != offset[23:0] || d[196:184] != length || d[197] != tk.write ||
          d[204:199] != tk.session)
        fail($sformatf("wr_: %064h for ITT %08h, expected sequence %0d of %0d, raddr %016h stag %08h handle %016h length %0d read %0d session %0d",
                       d, tk.itt, tk.wr_next, tk.wr_total, tk.raddr + offset, tk.stag, tk.handle, length, tk.write, tk.session));

      // No task waits behind more than a turn of a long task
      if (tk.wr_total > 16) begin
        foreach (issuing[i])
          if (issuing[i] != tk) begin
            int mark;
            mark = issuing[i].turn_mark.exists(tk.serial) ? issuing[i].turn_mark[tk.serial] : 0;
            if (tk.wr_next + 1 - mark > TURN_LIMIT) begin
              fail($sformatf("wr_: ITT %08h waits behind %0d work requests of ITT %08h",
                             issuing[i].itt, tk.wr_next + 1 - mark, tk.itt));
              issuing[i].turn_mark[tk.serial] = tk.wr_next + 1;
            end
          end
      end
      tk.wr_next++;
      foreach (long_tasks[i])
        tk.turn_mark[long_tasks[i].serial] = long_tasks[i].wr_next;
      if (tk.wr_next == tk.wr_total)
        drop_issuing(tk);
      return tk;
    endfunction

    // ------------------------------------------------------------------------
    // Transport completions
    // ------------------------------------------------------------------------

    function bit on_tc(bit [63:0] d, longint t);
      iser_task  tk;
      bit [31:0] wr_id;
      int        slot;
      now = t;
      wr_id = d[31:0];
      slot = wr_id[21:13];
      tk = slot_task[slot];

      if (report_taken(tk, wr_id[25:22])) begin
        if (d[32]) begin
          tk.failed = 1;
          count_event(CNT_TC_ERROR, t, 1);
        end
        if (wr_id[12]) begin
          tk.answered = 1;
          tk.trigger_final = 0;
          tk.t_trigger = t;
          tk.resp_code = tk.failed ? 8'h01 : 8'h00;
          tk.resp_status = 8'h00;
          tk.exp_low = s_exp_seen[tk.session];
          tk.notice_pending = 1;
          tk.t_notice_due = t;
          s_triggered[tk.session]++;
        end
        return 1;
      end

      count_event(CNT_TC_DROPPED, t, 1);
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Response sends
    // ------------------------------------------------------------------------

    function void on_rs(bit [255:0] b0, bit [255:0] b1, bit [255:0] b2, bit [31:0] k0, bit [31:0] k1,
                        bit [31:0] k2, bit [39:0] user, longint t_first, longint t);
      payload_t  p;
      iser_task  tk;
      bit [31:0] itt;
      bit [31:0] exp_cmdsn;
      int        s;
      int        latency;
      now = t;
      count_event(CNT_RESP_SENT, t, 0);
      responses++;
      p = {b2, b1, b0};

      if (k0 != 32'hFFFF_FFFF || k1 != 32'hFFFF_FFFF || k2 != 32'h0000_0FFF)
        fail($sformatf("rs_: tkeep %08h %08h %08h", k0, k1, k2));
      itt = get_be32(p, 44);
      if (!by_itt.exists(itt)) begin
        fail($sformatf("rs_: response with ITT %08h, which no task awaits", itt));
        return;
      end
      tk = by_itt[itt];
      s = tk.session;
      if (!tk.answered) begin
        fail($sformatf("rs_: response for ITT %08h before the task ended", itt));
        return;
      end

      // Packet fields
      exp_cmdsn = get_be32(p, 56);

      // A held command that the response's ExpCmdSN already counts went first
      if (s == defer_session && deferred.size() > 0 && exp_cmdsn == s_exp[s] + 1)
        void'(resolve_deferred());

      if (get_byte(p, 0) != 8'h10 || !zero_bytes(p, 1, 27) || get_byte(p, 28) != 8'h21 ||
          get_byte(p, 29) != 8'h80 || get_byte(p, 30) != tk.resp_code || get_byte(p, 31) != tk.resp_status ||
          !zero_bytes(p, 32, 12) || !zero_bytes(p, 48, 4) || !zero_bytes(p, 64, 12))
        fail($sformatf("rs_: response for ITT %08h, expected response %02h status %02h, payload %0h",
                       itt, tk.resp_code, tk.resp_status, p[607:0]));
      if (get_be32(p, 52) != s_stat[s])
        fail($sformatf("rs_: StatSN %08h for ITT %08h, expected %08h", get_be32(p, 52), itt, s_stat[s]));
      if (get_be32(p, 60) != s_max[s] + 1)
        fail($sformatf("rs_: MaxCmdSN %08h for ITT %08h, expected %08h", get_be32(p, 60), itt, s_max[s] + 1));
      if (!serial_le(tk.exp_low, exp_cmdsn) || !serial_le(exp_cmdsn, s_exp[s]) ||
          (s_resp_seen[s] && !serial_le(s_resp_exp[s], exp_cmdsn)))
        fail($sformatf("rs_: ExpCmdSN %08h for ITT %08h outside %08h to %08h", exp_cmdsn, itt, tk.exp_low, s_exp[s]));

      // Send with Invalidate fields
      if (user[37:32] != s || user[39] != 0 || user[38] != !tk.nodata || user[31:0] != (tk.nodata ? 32'h0 : tk.stag))
        fail($sformatf("rs_: tuser %010h for ITT %08h, expected session %0d stag %08h invalidate %0d",
                       user, itt, s, tk.nodata ? 32'h0 : tk.stag, !tk.nodata));

      // Latency from the task's last report or final status
      latency = int'(t_first - tk.t_trigger);
      latency_samples++;
      if (latency > max_latency)
        max_latency = latency;
      if (tk.trigger_final && latency > max_latency_cs)
        max_latency_cs = latency;
      if (!tk.trigger_final && latency > max_latency_tc)
        max_latency_tc = latency;

      // Session update
      s_resp_seen[s] = 1;
      s_resp_exp[s] = exp_cmdsn;
      s_stat[s] = s_stat[s] + 1;
      s_max[s] = s_max[s] + 1;
      s_outstanding[s]--;
      s_triggered[s]--;
      if (s_closing[s] && s_outstanding[s] == 0) begin
        s_open[s] = 0;
        s_closing[s] = 0;
      end
      tk.responded = 1;
      by_itt.delete(itt);
      try_free(tk, t);
    endfunction

    // ------------------------------------------------------------------------
    // Session operations, applied when op_busy has cleared
    // ------------------------------------------------------------------------

    function bit session_quiet(int s);
      return s_triggered[s] == 0 && s_pending_cmds[s] == 0;
    endfunction

    // Returns 1 when the operation must fail
    function bit session_op(int op, int s, bit in_flight = 0);
      if (!in_flight && !session_quiet(s))
        fail($sformatf("bench: session operation %0d on session %0d with traffic in flight", op, s));
      case (op)
        1: begin
          if (s_open[s])
            return 1;
          s_open[s] = 1;
          s_closing[s] = 0;
          s_exp[s] = stage_exp;
          s_exp_seen[s] = stage_exp;
          s_max[s] = stage_max;
          s_stat[s] = stage_stat;
          s_outstanding[s] = 0;
          s_resp_seen[s] = 0;
          return 0;
        end
        2: begin
          if (!s_open[s] || s_closing[s])
            return 1;
          if (s_outstanding[s] == 0)
            s_open[s] = 0;
          else
            s_closing[s] = 1;
          return 0;
        end
        3: begin
          rb_exp = s_open[s] ? s_exp[s] : 32'h0;
          rb_max = s_open[s] ? s_max[s] : 32'h0;
          rb_stat = s_open[s] ? s_stat[s] : 32'h0;
          rb_outstanding = s_open[s] ? 10'(s_outstanding[s]) : 10'h0;
          return 0;
        end
        default: return 0;
      endcase
    endfunction

    // Adopts an operation that a reset may or may not have dropped
    function void adopt_open(int s, bit [31:0] exp_cmdsn, bit [31:0] max_cmdsn, bit [31:0] stat_sn);
      s_open[s] = 1;
      s_closing[s] = 0;
      s_exp[s] = exp_cmdsn;
      s_exp_seen[s] = exp_cmdsn;
      s_max[s] = max_cmdsn;
      s_stat[s] = stat_sn;
      s_outstanding[s] = 0;
      s_resp_seen[s] = 0;
    endfunction

    function bit [31:0] open_flags(bit high);
      bit [31:0] v;
      for (int i = 0; i < 32; i++)
        v[i] = s_open[i + (high ? 32 : 0)];
      return v;
    endfunction

    function bit [31:0] closing_flags(bit high);
      bit [31:0] v;
      for (int i = 0; i < 32; i++)
        v[i] = s_closing[i + (high ? 32 : 0)];
      return v;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset(longint t);
      now = t;
      core_in_reset = 1;
      epoch = ctrl_in_reset ? 4'd0 : epoch + 4'd1;
      for (int s = 0; s < SESSIONS; s++) begin
        s_open[s] = 0;
        s_closing[s] = 0;
        s_outstanding[s] = 0;
        s_triggered[s] = 0;
        s_pending_cmds[s] = 0;
      end
      for (int i = 0; i < SLOTS; i++)
        slot_task[i] = null;
      busy_count = 0;
      expect_cmd.delete();
      by_itt.delete();
      issuing.delete();
      long_tasks.delete();

      // Decisions still inside the core may be lost
      foreach (recent[i])
        if (recent[i].internal && recent[i].certain && recent[i].t_high >= t) begin
          recent[i].certain = 0;
          cnt_low[recent[i].kind]--;
        end
    endfunction

    function void core_release(longint t);
      core_in_reset = 0;
      for (int i = 0; i < SLOTS; i++)
        slot_free_t[i] = t;
    endfunction

    function void ctrl_reset(longint t);
      now = t;
      ctrl_in_reset = 1;
      if (core_in_reset)
        epoch = 0;
      stage_exp = 0;
      stage_max = 0;
      stage_stat = 0;
      session_sel = 0;
      rb_exp = 0;
      rb_max = 0;
      rb_stat = 0;
      rb_outstanding = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        cnt_low[k] = 0;
        cnt_high[k] = 0;
      end
      foreach (recent[i])
        if (recent[i].t_high >= t) begin
          recent[i].certain = 0;
          cnt_high[recent[i].kind]++;
        end
    endfunction

    function void ctrl_release(longint t);
      ctrl_in_reset = 0;
      ctrl_release_t = t;
    endfunction

    // ------------------------------------------------------------------------
    // State queries
    // ------------------------------------------------------------------------

    function bit idle();
      return expect_cmd.size() == 0 && busy_count == 0;
    endfunction

    function int lowest_free_slot();
      for (int i = 0; i < SLOTS; i++)
        if (slot_task[i] == null)
          return i;
      return -1;
    endfunction

    function string pending_summary();
      int started;
      int answered;
      int notice;
      int waiting;
      started = 0;
      answered = 0;
      notice = 0;
      waiting = 0;
      for (int i = 0; i < SLOTS; i++)
        if (slot_task[i] != null) begin
          if (slot_task[i].notice_pending)
            notice++;
          else if (slot_task[i].answered)
            answered++;
          else if (slot_task[i].started)
            started++;
          else
            waiting++;
        end
      return $sformatf("%0d commands not on cq_, %0d awaiting status, %0d started, %0d awaiting response, %0d awaiting notice",
                       expect_cmd.size(), waiting, started, answered, notice);
    endfunction

  endclass

endpackage
