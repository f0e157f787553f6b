// =============================================================================
// response_builder.sv -- SCSI Response sends after task completion
// =============================================================================

module response_builder (
  input  logic         clk,
  input  logic         reset_n,

  // Requests from the slot checks
  input  logic         tc_push,
  input  logic [8:0]   tc_slot,
  input  logic         tc_failed,
  input  logic         cs_push,
  input  logic [8:0]   cs_slot,
  input  logic [7:0]   cs_status,
  output logic [3:0]   room,

  // Context read
  output logic         context_read,
  output logic [8:0]   context_slot,
  input  logic         context_grant,
  input  logic [191:0] bank0_data,
  input  logic [191:0] bank1_data,

  // Session update
  output logic         session_request,
  output logic         session_request_next,
  output logic [5:0]   session,
  input  logic         session_grant,
  input  logic         session_result,
  input  logic [31:0]  result_statsn,
  input  logic [31:0]  result_expcmdsn,
  input  logic [31:0]  result_maxcmdsn,

  // Response stream
  input  logic         rs_tready,
  output logic         rs_tvalid_q,
  output logic [255:0] rs_tdata,
  output logic [31:0]  rs_tkeep,
  output logic         rs_tlast,
  output logic [39:0]  rs_tuser,

  // Slot release
  output logic         sent,
  output logic         sent_next,
  output logic         sent_soon,
  output logic [8:0]   sent_slot,

  output logic         event_now,
  output logic         event_last,
  output logic         wake
);

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------

  localparam int DEPTH = 8;

  logic [17:0] fifo_entry_q [DEPTH];
  logic [2:0]  fifo_head_q;
  logic [2:0]  fifo_tail_q;
  logic [3:0]  fifo_count_q;
  logic [3:0]  fifo_count_next;
  logic        fifo_pop;
  logic [17:0] fifo_head;
  logic [17:0] tc_entry;
  logic [17:0] cs_entry;

  // Entry: slot, failed, status
  assign tc_entry  = {tc_slot, tc_failed, 8'h00};
  assign cs_entry  = {cs_slot, 1'b0, cs_status};
  assign fifo_head = fifo_entry_q[fifo_head_q];

  assign fifo_count_next = fifo_count_q + 4'(tc_push) + 4'(cs_push) - 4'(fifo_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_head_q  <= 3'd0;
      fifo_tail_q  <= 3'd0;
      fifo_count_q <= 4'd0;
    end else begin
      fifo_count_q <= fifo_count_next;
      fifo_tail_q  <= fifo_tail_q + 3'(tc_push) + 3'(cs_push);
      if (fifo_pop) begin
        fifo_head_q <= fifo_head_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tc_push) begin
      fifo_entry_q[fifo_tail_q] <= tc_entry;
    end
    if (cs_push) begin
      fifo_entry_q[fifo_tail_q + 3'(tc_push)] <= cs_entry;
    end
  end

  assign room = 4'(DEPTH) - fifo_count_q;

  // ---------------------------------------------------------------------------
  // Preparation: context read, then session update
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PREPARE_IDLE,
    PREPARE_CONTEXT,
    PREPARE_SESSION,
    PREPARE_UPDATE,
    PREPARE_READY
  } prepare_t;

  prepare_t     prepare_q;
  prepare_t     prepare_next;
  logic [8:0]   prepare_slot_q;
  logic         prepare_failed_q;
  logic [7:0]   prepare_status_q;
  logic [31:0]  prepare_tag_q;
  logic [31:0]  prepare_stag_q;
  logic [5:0]   prepare_session_q;
  logic         prepare_nodata_q;
  logic [31:0]  prepare_statsn_q;
  logic [31:0]  prepare_expcmdsn_q;
  logic [31:0]  prepare_maxcmdsn_q;
  logic [191:0] context_word;
  logic         prepare_done;
  logic         handoff;
  logic [31:0]  ready_statsn;
  logic [31:0]  ready_expcmdsn;
  logic [31:0]  ready_maxcmdsn;
  logic         prepare_waiting;

  assign context_read  = (prepare_q == PREPARE_IDLE) & (fifo_count_q != 4'd0);
  assign context_slot  = fifo_head[17:9];
  assign fifo_pop      = context_read & context_grant;
  assign context_word  = prepare_slot_q[0] ? bank1_data : bank0_data;

  assign session_request = (prepare_q == PREPARE_SESSION);
  assign session         = prepare_session_q;

  // The session result is a one-cycle pulse, used at once or kept
  assign prepare_done   = (prepare_q == PREPARE_READY) | ((prepare_q == PREPARE_UPDATE) & session_result);
  assign ready_statsn   = (prepare_q == PREPARE_READY) ? prepare_statsn_q   : result_statsn;
  assign ready_expcmdsn = (prepare_q == PREPARE_READY) ? prepare_expcmdsn_q : result_expcmdsn;
  assign ready_maxcmdsn = (prepare_q == PREPARE_READY) ? prepare_maxcmdsn_q : result_maxcmdsn;

  always_comb begin
    prepare_next = prepare_q;
    case (prepare_q)
      PREPARE_IDLE: begin
        if (fifo_pop) begin
          prepare_next = PREPARE_CONTEXT;
        end
      end
      PREPARE_CONTEXT: begin
        prepare_next = PREPARE_SESSION;
      end
      PREPARE_SESSION: begin
        if (session_grant) begin
          prepare_next = PREPARE_UPDATE;
        end
      end
      PREPARE_UPDATE: begin
        if (session_result) begin
          prepare_next = handoff ? PREPARE_IDLE : PREPARE_READY;
        end
      end
      PREPARE_READY: begin
        if (handoff) begin
          prepare_next = PREPARE_IDLE;
        end
      end
      default: begin
        prepare_next = PREPARE_IDLE;
      end
    endcase
  end

  assign session_request_next = (prepare_next == PREPARE_SESSION);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prepare_q <= PREPARE_IDLE;
    end else begin
      prepare_q <= prepare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      prepare_slot_q   <= fifo_head[17:9];
      prepare_failed_q <= fifo_head[8];
      prepare_status_q <= fifo_head[7:0];
    end
    if (prepare_q == PREPARE_CONTEXT) begin
      prepare_tag_q     <= context_word[31:0];
      prepare_stag_q    <= context_word[63:32];
      prepare_session_q <= context_word[157:152];
      prepare_nodata_q  <= context_word[159];
    end
    if (prepare_q == PREPARE_UPDATE && session_result) begin
      prepare_statsn_q   <= result_statsn;
      prepare_expcmdsn_q <= result_expcmdsn;
      prepare_maxcmdsn_q <= result_maxcmdsn;
    end
  end

  // ---------------------------------------------------------------------------
  // Sending: three beats
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] big_endian(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  logic        send_valid_q;
  logic        send_second;
  logic [31:0] send_tag_q;
  logic [31:0] send_statsn_q;
  logic [31:0] send_expcmdsn_q;
  logic [31:0] send_maxcmdsn_q;
  logic [38:0] send_user_q;
  logic [8:0]  send_slot_q;
  logic        out_load;
  logic        send_valid_next;

  // Output registers
  logic        out_first_q;
  logic [31:0] out_tag_q;
  logic [31:0] out_statsn_q;
  logic [31:0] out_expcmdsn_q;
  logic [31:0] out_high_q;
  logic        out_full_q;
  logic        out_last_q;
  logic [38:0] out_user_q;
  logic [8:0]  out_slot_q;
  logic        out_valid_next;

  assign out_load = !rs_tvalid_q | rs_tready;
  assign handoff  = out_load & !send_valid_q & prepare_done;

  // Beat 1 follows while the output register holds beat 0
  assign send_second = out_first_q;

  // Beat 1 and beat 2 come from the send registers, beat 0 from preparation
  always_comb begin
    send_valid_next = send_valid_q;
    out_valid_next  = rs_tvalid_q & !rs_tready;
    if (out_load) begin
      if (send_valid_q) begin
        out_valid_next = 1'b1;
        if (!send_second) begin
          send_valid_next = 1'b0;
        end
      end else if (prepare_done) begin
        out_valid_next  = 1'b1;
        send_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_valid_q <= 1'b0;
      rs_tvalid_q  <= 1'b0;
      out_full_q   <= 1'b0;
      out_last_q   <= 1'b0;
    end else begin
      send_valid_q <= send_valid_next;
      if (out_load) begin
        rs_tvalid_q <= out_valid_next;
        if (send_valid_q) begin
          out_full_q <= send_second;
          out_last_q <= !send_second;
        end else if (prepare_done) begin
          out_full_q <= 1'b1;
          out_last_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      send_tag_q      <= prepare_tag_q;
      send_statsn_q   <= ready_statsn;
      send_expcmdsn_q <= ready_expcmdsn;
      send_maxcmdsn_q <= ready_maxcmdsn;
      send_user_q     <= {!prepare_nodata_q, prepare_session_q, prepare_nodata_q ? 32'd0 : prepare_stag_q};
      send_slot_q     <= prepare_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && send_valid_q) begin
      out_first_q    <= 1'b0;
      out_tag_q      <= send_second ? send_tag_q : 32'd0;
      out_statsn_q   <= send_second ? big_endian(send_statsn_q) : 32'd0;
      out_expcmdsn_q <= send_second ? big_endian(send_expcmdsn_q) : 32'd0;
      out_high_q     <= send_second ? big_endian(send_maxcmdsn_q) : 32'd0;
      out_user_q     <= send_user_q;
      out_slot_q     <= send_slot_q;
    end else if (handoff) begin
      out_first_q    <= 1'b1;
      out_tag_q      <= 32'd0;
      out_statsn_q   <= 32'd0;
      out_expcmdsn_q <= 32'd0;
      out_high_q     <= {prepare_status_q, 7'd0, prepare_failed_q, 8'h80, 8'h21};
      out_user_q     <= {!prepare_nodata_q, prepare_session_q, prepare_nodata_q ? 32'd0 : prepare_stag_q};
      out_slot_q     <= prepare_slot_q;
    end
  end

  assign rs_tdata = {out_high_q, out_expcmdsn_q, out_statsn_q, 32'd0, out_tag_q, 88'd0, 3'd0, out_first_q, 4'd0};
  assign rs_tkeep = {{20{out_full_q}}, 12'hFFF};
  assign rs_tlast = out_last_q;
  assign rs_tuser = {1'b0, out_user_q};

  // ---------------------------------------------------------------------------
  // Slot release and events
  // ---------------------------------------------------------------------------

  assign sent_next = rs_tvalid_q & rs_tready & out_last_q;
  assign sent_soon = rs_tvalid_q & out_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent       <= 1'b0;
      event_last <= 1'b0;
    end else begin
      sent       <= sent_next;
      event_last <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (sent_next) begin
      sent_slot <= out_slot_q;
    end
  end

  assign event_now = sent;

  // Wake terms are kept free of rs_tready
  // The session result comes two cycles after the grant, so the first
  // cycle in PREPARE_UPDATE changes nothing and is not asked for
  assign prepare_waiting = (prepare_q != PREPARE_IDLE) & !((prepare_q == PREPARE_SESSION) & session_grant);

  assign wake = (fifo_count_next != 4'd0) | prepare_waiting | fifo_pop | prepare_done
              | send_valid_q | rs_tvalid_q | sent;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  no_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    fifo_count_next <= 4'(DEPTH));

endmodule
