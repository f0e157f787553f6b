// =============================================================================
// seq_window.sv -- session table and its one-cycle update pipeline
// =============================================================================

module seq_window (
  input  logic        clk,
  input  logic        memory_clk,
  input  logic        test_mode,
  input  logic        reset_n,
  input  logic        ctrl_reset_n,
  input  logic        ctrl_phase,

  // Responses
  input  logic        response_request,
  input  logic [5:0]  response_session,
  output logic        response_grant,
  output logic        response_result,
  output logic [31:0] result_statsn,
  output logic [31:0] result_expcmdsn,
  output logic [31:0] result_maxcmdsn,

  // Control operations
  input  logic        op_request,
  input  logic [1:0]  op_code,
  input  logic [5:0]  op_session,
  input  logic [31:0] op_expcmdsn,
  input  logic [31:0] op_maxcmdsn,
  input  logic [31:0] op_statsn,
  output logic        op_taken,
  output logic        op_done,
  output logic        op_failed,
  output logic [31:0] op_result_expcmdsn,
  output logic [31:0] op_result_maxcmdsn,
  output logic [31:0] op_result_statsn,
  output logic [9:0]  op_result_outstanding,

  // Window checks
  input  logic        window_request,
  input  logic [5:0]  window_session,
  input  logic [31:0] window_cmdsn,
  output logic        window_grant,
  output logic        window_result,
  output logic        window_accept,
  output logic        window_accept_next,

  // Session flags
  output logic [63:0] session_open,
  output logic [63:0] session_closing,

  // Events: accepted, dropped by the window
  output logic [1:0]  event_now,
  output logic [1:0]  event_last,
  output logic [1:0]  event_next,
  output logic        wake
);

  localparam logic [1:0] OP_OPEN  = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;
  localparam logic [1:0] OP_READ  = 2'd3;

  // ---------------------------------------------------------------------------
  // Request selection: response, control operation, window check
  // ---------------------------------------------------------------------------

  logic       select_valid;
  logic [5:0] select_session;

  // A control operation is taken only in a core cycle that ends on a
  // ctrl_clk edge, so the control domain sees the take exactly once
  assign response_grant = response_request;
  assign op_taken       = op_request & ctrl_phase & ctrl_reset_n & reset_n & !response_request;
  assign window_grant   = window_request & !response_request & !op_taken;
  assign select_valid   = response_grant | op_taken | window_grant;

  // The session is chosen by the requests alone; the grants only qualify it
  always_comb begin
    if (response_request) begin
      select_session = response_session;
    end else if (op_request && ctrl_phase) begin
      select_session = op_session;
    end else begin
      select_session = window_session;
    end
  end

  // ---------------------------------------------------------------------------
  // Session table
  // ---------------------------------------------------------------------------

  logic         update_valid_q;
  logic         update_response_q;
  logic         update_op_q;
  logic         update_window_q;
  logic [5:0]   update_session_q;
  logic [31:0]  update_cmdsn_q;
  logic [1:0]   update_code_q;
  logic [127:0] table_data;
  logic [127:0] write_word;

  session_memory u_table (
    .clk           (memory_clk),
    .test_mode     (test_mode),
    .read_enable   (select_valid),
    .read_address  (select_session),
    .read_data     (table_data),
    .write_enable  (update_valid_q),
    .write_address (update_session_q),
    .write_data    (write_word)
  );

  // The register file returns the old word for a read at the edge that
  // writes it, so a request to the session updated in the same cycle takes
  // the entry from the bypass register in the next cycle; the match and the
  // flags are found while the read is issued
  logic         bypass_hit_q;
  logic         bypass_open_q;
  logic         bypass_closing_q;
  logic [105:0] bypass_word_q;
  logic         flag_open_q;
  logic         flag_closing_q;
  logic [63:0]  open_q;
  logic [63:0]  closing_q;
  logic         updated_open;
  logic         updated_closing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid_q    <= 1'b0;
      update_response_q <= 1'b0;
      update_op_q       <= 1'b0;
      update_window_q   <= 1'b0;
    end else begin
      update_valid_q    <= select_valid;
      update_response_q <= response_grant;
      update_op_q       <= op_taken;
      update_window_q   <= window_grant;
    end
  end

  // Loaded in every clocked cycle and used only behind update_valid_q
  always_ff @(posedge clk) begin
    update_session_q <= select_session;
    update_cmdsn_q   <= window_cmdsn;
    update_code_q    <= op_code;
    bypass_hit_q     <= update_valid_q & (update_session_q == select_session);
    flag_open_q      <= open_q[select_session];
    flag_closing_q   <= closing_q[select_session];
  end

  always_ff @(posedge clk) begin
    if (update_valid_q) begin
      bypass_word_q    <= write_word[105:0];
      bypass_open_q    <= updated_open;
      bypass_closing_q <= updated_closing;
    end
  end

  // ---------------------------------------------------------------------------
  // Update: new state from the entry, written back in the same cycle
  // ---------------------------------------------------------------------------

  logic [127:0] entry;
  logic [31:0]  expcmdsn;
  logic [31:0]  maxcmdsn;
  logic [31:0]  statsn;
  logic [9:0]   outstanding;
  logic         is_open;
  logic         is_closing;
  logic         in_window;
  logic         accept;
  logic         op_ok;
  logic [31:0]  new_expcmdsn;
  logic [31:0]  new_maxcmdsn;
  logic [31:0]  new_statsn;
  logic [9:0]   new_outstanding;
  logic         set_open;
  logic         clear_open;
  logic         set_closing;
  logic         clear_closing;
  logic [31:0]  window_distance;

  assign entry       = bypass_hit_q ? {22'd0, bypass_word_q} : table_data;
  assign expcmdsn    = entry[31:0];
  assign maxcmdsn    = entry[63:32];
  assign statsn      = entry[95:64];
  assign outstanding = entry[105:96];
  assign is_open     = bypass_hit_q ? bypass_open_q : flag_open_q;
  assign is_closing  = bypass_hit_q ? bypass_closing_q : flag_closing_q;

  // CmdSN is at or before MaxCmdSN in serial arithmetic
  assign window_distance = maxcmdsn - update_cmdsn_q;
  assign in_window       = !window_distance[31];
  assign accept          = is_open & !is_closing & (update_cmdsn_q == expcmdsn) & in_window;

  always_comb begin
    new_expcmdsn    = expcmdsn;
    new_maxcmdsn    = maxcmdsn;
    new_statsn      = statsn;
    new_outstanding = outstanding;
    set_open        = 1'b0;
    clear_open      = 1'b0;
    set_closing     = 1'b0;
    clear_closing   = 1'b0;
    op_ok           = 1'b1;
    if (update_response_q) begin
      new_statsn      = statsn + 32'd1;
      new_maxcmdsn    = maxcmdsn + 32'd1;
      new_outstanding = outstanding - 10'd1;
      if (is_closing && outstanding == 10'd1) begin
        clear_open    = 1'b1;
        clear_closing = 1'b1;
      end
    end else if (update_op_q) begin
      case (update_code_q)
        OP_OPEN: begin
          op_ok = !is_open & !is_closing;
          if (op_ok) begin
            new_expcmdsn    = op_expcmdsn;
            new_maxcmdsn    = op_maxcmdsn;
            new_statsn      = op_statsn;
            new_outstanding = 10'd0;
            set_open        = 1'b1;
          end
        end
        OP_CLOSE: begin
          op_ok = is_open & !is_closing;
          if (op_ok && outstanding == 10'd0) begin
            clear_open = 1'b1;
          end else if (op_ok) begin
            set_closing = 1'b1;
          end
        end
        default: begin
          op_ok = 1'b1;
        end
      endcase
    end else if (accept) begin
      new_expcmdsn    = expcmdsn + 32'd1;
      new_outstanding = outstanding + 10'd1;
    end
  end

  assign write_word      = {22'd0, new_outstanding, new_statsn, new_maxcmdsn, new_expcmdsn};
  assign updated_open    = set_open | (is_open & !clear_open);
  assign updated_closing = set_closing | (is_closing & !clear_closing);

  // Session flags, in reset flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_q    <= 64'd0;
      closing_q <= 64'd0;
    end else if (update_valid_q) begin
      open_q[update_session_q]    <= updated_open;
      closing_q[update_session_q] <= updated_closing;
    end
  end

  assign session_open    = open_q;
  assign session_closing = closing_q;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  logic       response_done;
  logic       op_complete;
  logic       window_done;
  logic [1:0] op_hold_q;
  logic [1:0] op_hold_next;
  logic       window_drop;
  logic       accept_last_q;
  logic       drop_last_q;

  assign response_done = update_response_q;
  assign op_complete   = update_op_q;
  assign window_done   = update_window_q;

  assign window_accept_next = window_done & accept;

  // The operation result is held two core cycles, so the control domain
  // samples it exactly once
  assign op_hold_next = op_complete ? 2'd2 : (op_hold_q != 2'd0) ? op_hold_q - 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_result <= 1'b0;
      window_accept   <= 1'b0;
      window_drop     <= 1'b0;
      accept_last_q   <= 1'b0;
      drop_last_q     <= 1'b0;
      op_hold_q       <= 2'd0;
    end else begin
      response_result <= response_done;
      window_accept   <= window_done & accept;
      window_drop     <= window_done & !accept;
      accept_last_q   <= window_accept;
      drop_last_q     <= window_drop;
      op_hold_q       <= op_hold_next;
    end
  end

  assign window_result = window_accept | window_drop;
  assign op_done       = (op_hold_q != 2'd0);

  always_ff @(posedge clk) begin
    if (response_done) begin
      result_statsn   <= statsn;
      result_expcmdsn <= expcmdsn;
      result_maxcmdsn <= new_maxcmdsn;
    end
  end

  // A closed session reads back as zero
  always_ff @(posedge clk) begin
    if (op_complete) begin
      op_failed <= !op_ok;
      if (update_code_q == OP_READ) begin
        op_result_expcmdsn    <= (is_open | is_closing) ? expcmdsn : 32'd0;
        op_result_maxcmdsn    <= (is_open | is_closing) ? maxcmdsn : 32'd0;
        op_result_statsn      <= (is_open | is_closing) ? statsn : 32'd0;
        op_result_outstanding <= (is_open | is_closing) ? outstanding : 10'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events and clock request
  // ---------------------------------------------------------------------------

  assign event_now  = {window_drop, window_accept};
  assign event_last = {drop_last_q, accept_last_q};
  assign event_next = {window_done & !accept, window_done & accept};

  assign wake = select_valid | update_valid_q | response_done | window_done | op_complete
              | (op_hold_next != 2'd0) | window_accept | window_drop;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  one_request: assert property (@(posedge clk) disable iff (!reset_n)
    $onehot0({response_grant, op_taken, window_grant}));

  outstanding_bound: assert property (@(posedge clk) disable iff (!reset_n)
    (update_response_q && (is_open || is_closing)) |-> outstanding != 10'd0);

  // The control domain holds the staging values until the operation is done
  staging_held: assert property (@(posedge clk) disable iff (!reset_n)
    op_taken |=> $stable({op_expcmdsn, op_maxcmdsn, op_statsn}));

  one_update: assert property (@(posedge clk) disable iff (!reset_n)
    update_valid_q == (update_response_q | update_op_q | update_window_q));

endmodule
