// =============================================================================
// ferret_iser.sv -- iSER target datapath engine, top level
// =============================================================================

module ferret_iser
  import ferret_pkg::*;
#(
  parameter int SEGMENTERS = 4
) (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         ctrl_clk,
  input  logic         core_rst_n,
  input  logic         ctrl_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Receive stream
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [7:0]   rx_tuser,

  // Work requests
  output logic         wr_tvalid,
  input  logic         wr_tready,
  output logic [255:0] wr_tdata,

  // Transport completions
  input  logic         tc_tvalid,
  output logic         tc_tready,
  input  logic [63:0]  tc_tdata,

  // Response sends
  output logic         rs_tvalid,
  input  logic         rs_tready,
  output logic [255:0] rs_tdata,
  output logic [31:0]  rs_tkeep,
  output logic         rs_tlast,
  output logic [39:0]  rs_tuser,

  // Command queue
  output logic         cq_tvalid,
  input  logic         cq_tready,
  output logic [255:0] cq_tdata,

  // Command status
  input  logic         cs_tvalid,
  output logic         cs_tready,
  input  logic [127:0] cs_tdata,

  // Control port
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  // ---------------------------------------------------------------------------
  // Wiring
  // ---------------------------------------------------------------------------

  // Clocks and resets
  logic                  core_port_reset_n;
  logic                  ctrl_port_reset_n;
  logic                  ctrl_reset_n;
  logic                  core_logic_reset_n;
  logic                  ctrl_logic_reset_n;
  logic                  core_in_reset;
  logic                  ctrl_phase;
  logic [3:0]            epoch;
  logic                  rx_stage_clk;
  logic                  tc_stage_clk;
  logic                  cs_stage_clk;
  logic                  rx_beat;
  logic                  tc_beat;
  logic                  cs_beat;
  logic                  rx_parser_clk;
  logic                  seq_window_clk;
  logic                  task_manager_clk;
  logic                  wr_arbiter_clk;
  logic                  response_builder_clk;
  logic                  command_queue_clk;
  logic [SEGMENTERS-1:0] segmenter_clk;
  logic                  control_clk;
  logic                  counter_clk;

  // Port registers
  logic                  rx_tready_q;
  logic                  tc_tready_q;
  logic                  cs_tready_q;
  logic                  wr_tvalid_q;
  logic                  rs_tvalid_q;
  logic                  cq_tvalid_q;
  logic                  axil_awready_q;
  logic                  axil_wready_q;
  logic                  axil_bvalid_q;
  logic                  axil_arready_q;
  logic                  axil_rvalid_q;

  // Commands
  logic                  window_request;
  logic                  window_request_next;
  logic                  window_grant;
  logic                  window_result;
  logic                  window_accept;
  logic                  window_accept_next;
  logic                  slot_available;
  logic                  queue_available;
  logic [8:0]            allocation_slot;
  logic [5:0]            command_session;
  logic [31:0]           command_cmdsn;
  logic [31:0]           command_task_tag;
  logic [31:0]           command_stag;
  logic [63:0]           command_address;
  logic [23:0]           command_length;
  logic                  command_write;
  logic                  command_nodata;
  logic [63:0]           command_lun;
  logic [127:0]          command_cdb;

  // Responses
  logic                  response_tc_push;
  logic [8:0]            response_tc_slot;
  logic                  response_tc_failed;
  logic                  response_cs_push;
  logic [8:0]            response_cs_slot;
  logic [7:0]            response_cs_status;
  logic [3:0]            response_room;
  logic                  response_sent;
  logic                  response_sent_next;
  logic                  response_sent_soon;
  logic [8:0]            response_sent_slot;
  logic                  response_read;
  logic [8:0]            response_read_slot;
  logic                  response_read_grant;
  logic                  session_request;
  logic                  session_request_next;
  logic [5:0]            session_index;
  logic                  session_grant;
  logic                  session_result;
  logic [31:0]           result_statsn;
  logic [31:0]           result_expcmdsn;
  logic [31:0]           result_maxcmdsn;

  // Notices and contexts
  logic                  notice_set;
  logic [8:0]            notice_set_slot;
  logic [511:0]          slot_error;
  logic                  notice_taken;
  logic                  notice_taken_next;
  logic                  notice_taken_soon;
  logic [8:0]            notice_taken_slot;
  logic                  notice_read;
  logic [8:0]            notice_read_slot;
  logic                  notice_read_grant;
  logic [191:0]          bank0_data;
  logic [191:0]          bank1_data;

  // Start queue and segmenters
  logic                  start_ready;
  logic                  start_ready_next;
  task_entry_t           start_head;
  logic [SEGMENTERS-1:0] start_pop;
  logic [SEGMENTERS-1:0] start_pop_grant;
  logic [SEGMENTERS-1:0] requeue;
  task_entry_t           requeue_entry [SEGMENTERS];
  logic [SEGMENTERS-1:0] segmenter_holding;
  logic [SEGMENTERS-1:0] offer;
  logic [SEGMENTERS-1:0] offer_next;
  logic [205:0]          request [SEGMENTERS];
  logic [SEGMENTERS-1:0] take;

  // Session operations
  logic                  op_request;
  logic [1:0]            op_code;
  logic [5:0]            op_session;
  logic [31:0]           op_expcmdsn;
  logic [31:0]           op_maxcmdsn;
  logic [31:0]           op_statsn;
  logic                  op_taken;
  logic                  op_done;
  logic                  op_failed;
  logic [31:0]           op_result_expcmdsn;
  logic [31:0]           op_result_maxcmdsn;
  logic [31:0]           op_result_statsn;
  logic [9:0]            op_result_outstanding;
  logic [63:0]           session_open;
  logic [63:0]           session_closing;

  // Events
  logic [EVENTS-1:0]     event_now;
  logic [EVENTS-1:0]     event_last;
  logic [EVENTS-1:0]     event_next;
  logic [1:0]            window_event_now;
  logic [1:0]            window_event_last;
  logic [1:0]            window_event_next;
  logic [2:0]            task_event_now;
  logic [2:0]            task_event_last;
  logic [2:0]            task_event_next;
  logic                  malformed_now;
  logic                  malformed_last;
  logic                  malformed_next;
  logic                  issued_now;
  logic                  issued_last;
  logic                  issued_next;
  logic                  sent_now;
  logic                  sent_last;
  logic                  notice_now;
  logic                  notice_last;

  // Clock requests
  logic                  wake_rx_parser;
  logic                  wake_seq_window;
  logic                  wake_task_manager;
  logic                  wake_wr_arbiter;
  logic                  wake_response_builder;
  logic                  wake_command_queue;
  logic [SEGMENTERS-1:0] wake_segmenter;
  logic                  wake_control;
  logic                  rx_parser_wake;
  logic                  seq_window_wake;
  logic                  wr_arbiter_wake;
  logic [SEGMENTERS-1:0] segmenter_wake;
  logic [SEGMENTERS-1:0] segmenter_pop_next;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  // No port takes or offers a transfer while its domain is in reset, from the
  // asynchronous assertion on
  assign rx_tready    = rx_tready_q & core_port_reset_n;
  assign tc_tready    = tc_tready_q & core_port_reset_n;
  assign cs_tready    = cs_tready_q & core_port_reset_n;
  assign wr_tvalid    = wr_tvalid_q & core_port_reset_n;
  assign rs_tvalid    = rs_tvalid_q & core_port_reset_n;
  assign cq_tvalid    = cq_tvalid_q & core_port_reset_n;
  assign axil_awready = axil_awready_q & ctrl_port_reset_n;
  assign axil_wready  = axil_wready_q & ctrl_port_reset_n;
  assign axil_bvalid  = axil_bvalid_q & ctrl_port_reset_n;
  assign axil_arready = axil_arready_q & ctrl_port_reset_n;
  assign axil_rvalid  = axil_rvalid_q & ctrl_port_reset_n;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Clock and reset control
  // ---------------------------------------------------------------------------

  assign wake_rx_parser        = rx_parser_wake;
  assign wake_seq_window       = seq_window_wake | window_request_next | session_request_next | op_request;
  assign wake_wr_arbiter       = wr_arbiter_wake | (|offer_next);
  assign wake_segmenter        = segmenter_wake | segmenter_pop_next;

  // The start queue grants its head to the lowest segmenter without a
  // waiting task, so only that segmenter is woken for a start
  always_comb begin
    logic lower_holding;
    lower_holding = 1'b1;
    for (int i = 0; i < SEGMENTERS; i++) begin
      segmenter_pop_next[i] = start_ready_next & !segmenter_holding[i] & lower_holding;
      lower_holding         = lower_holding & segmenter_holding[i];
    end
  end

  assign event_now  = {notice_now, task_event_now, sent_now, issued_now, window_event_now[1],
                       malformed_now, window_event_now[0]};
  assign event_last = {notice_last, task_event_last, sent_last, issued_last, window_event_last[1],
                       malformed_last, window_event_last[0]};
  assign event_next = {notice_taken_next, task_event_next, response_sent_next, issued_next,
                       window_event_next[1], malformed_next, window_event_next[0]};

  clock_control #(
    .SEGMENTERS (SEGMENTERS),
    .EVENTS     (EVENTS)
  ) u_clock_control (
    .core_clk              (core_clk),
    .ctrl_clk              (ctrl_clk),
    .core_rst_n            (core_rst_n),
    .ctrl_rst_n            (ctrl_rst_n),
    .test_mode             (test_mode),
    .core_port_reset_n     (core_port_reset_n),
    .ctrl_port_reset_n     (ctrl_port_reset_n),
    .ctrl_reset_n          (ctrl_reset_n),
    .core_logic_reset_n    (core_logic_reset_n),
    .ctrl_logic_reset_n    (ctrl_logic_reset_n),
    .core_in_reset         (core_in_reset),
    .rx_tvalid             (rx_tvalid),
    .rx_tready             (rx_tready),
    .tc_tvalid             (tc_tvalid),
    .tc_tready             (tc_tready),
    .tc_last               (tc_tdata[12]),
    .cs_tvalid             (cs_tvalid),
    .cs_tready             (cs_tready),
    .cs_final              (cs_tdata[13]),
    .rx_beat               (rx_beat),
    .tc_beat               (tc_beat),
    .cs_beat               (cs_beat),
    .rx_stage_clk          (rx_stage_clk),
    .tc_stage_clk          (tc_stage_clk),
    .cs_stage_clk          (cs_stage_clk),
    .wake_rx_parser        (wake_rx_parser),
    .wake_seq_window       (wake_seq_window),
    .wake_task_manager     (wake_task_manager),
    .wake_wr_arbiter       (wake_wr_arbiter),
    .wake_response_builder (wake_response_builder),
    .wake_command_queue    (wake_command_queue),
    .wake_segmenter        (wake_segmenter),
    .wake_control          (wake_control),
    .rx_parser_clk         (rx_parser_clk),
    .seq_window_clk        (seq_window_clk),
    .task_manager_clk      (task_manager_clk),
    .wr_arbiter_clk        (wr_arbiter_clk),
    .response_builder_clk  (response_builder_clk),
    .command_queue_clk     (command_queue_clk),
    .segmenter_clk         (segmenter_clk),
    .control_clk           (control_clk),
    .counter_clk           (counter_clk),
    .event_next            (event_next),
    .event_now             (event_now),
    .ctrl_phase            (ctrl_phase),
    .epoch                 (epoch)
  );

  // ---------------------------------------------------------------------------
  // Receive parser
  // ---------------------------------------------------------------------------

  rx_parser u_rx_parser (
    .clk                  (rx_parser_clk),
    .stage_clk            (rx_stage_clk),
    .reset_n              (core_logic_reset_n),
    .rx_tvalid            (rx_tvalid),
    .rx_tdata             (rx_tdata),
    .rx_tkeep             (rx_tkeep),
    .rx_tlast             (rx_tlast),
    .rx_session           (rx_tuser[5:0]),
    .rx_beat              (rx_beat),
    .rx_tready_q          (rx_tready_q),
    .window_request       (window_request),
    .window_request_next  (window_request_next),
    .window_grant         (window_grant),
    .window_result        (window_result),
    .slot_available       (slot_available),
    .queue_available      (queue_available),
    .command_session      (command_session),
    .command_cmdsn        (command_cmdsn),
    .command_task_tag     (command_task_tag),
    .command_stag         (command_stag),
    .command_address      (command_address),
    .command_length       (command_length),
    .command_write        (command_write),
    .command_nodata       (command_nodata),
    .command_lun          (command_lun),
    .command_cdb          (command_cdb),
    .event_malformed      (malformed_now),
    .event_malformed_last (malformed_last),
    .event_malformed_next (malformed_next),
    .wake                 (rx_parser_wake)
  );

  // ---------------------------------------------------------------------------
  // Sequence window
  // ---------------------------------------------------------------------------

  seq_window u_seq_window (
    .clk                   (seq_window_clk),
    .memory_clk            (core_clk),
    .test_mode             (test_mode),
    .reset_n               (core_logic_reset_n),
    .ctrl_reset_n          (ctrl_reset_n),
    .ctrl_phase            (ctrl_phase),
    .response_request      (session_request),
    .response_session      (session_index),
    .response_grant        (session_grant),
    .response_result       (session_result),
    .result_statsn         (result_statsn),
    .result_expcmdsn       (result_expcmdsn),
    .result_maxcmdsn       (result_maxcmdsn),
    .op_request            (op_request),
    .op_code               (op_code),
    .op_session            (op_session),
    .op_expcmdsn           (op_expcmdsn),
    .op_maxcmdsn           (op_maxcmdsn),
    .op_statsn             (op_statsn),
    .op_taken              (op_taken),
    .op_done               (op_done),
    .op_failed             (op_failed),
    .op_result_expcmdsn    (op_result_expcmdsn),
    .op_result_maxcmdsn    (op_result_maxcmdsn),
    .op_result_statsn      (op_result_statsn),
    .op_result_outstanding (op_result_outstanding),
    .window_request        (window_request),
    .window_session        (command_session),
    .window_cmdsn          (command_cmdsn),
    .window_grant          (window_grant),
    .window_result         (window_result),
    .window_accept         (window_accept),
    .window_accept_next    (window_accept_next),
    .session_open          (session_open),
    .session_closing       (session_closing),
    .event_now             (window_event_now),
    .event_last            (window_event_last),
    .event_next            (window_event_next),
    .wake                  (seq_window_wake)
  );

  // ---------------------------------------------------------------------------
  // Task manager
  // ---------------------------------------------------------------------------

  task_manager #(
    .SEGMENTERS (SEGMENTERS)
  ) u_task_manager (
    .clk                 (task_manager_clk),
    .tc_stage_clk        (tc_stage_clk),
    .cs_stage_clk        (cs_stage_clk),
    .memory_clk          (core_clk),
    .test_mode           (test_mode),
    .reset_n             (core_logic_reset_n),
    .epoch               (epoch),
    .tc_tdata            (tc_tdata),
    .tc_tvalid           (tc_tvalid),
    .tc_beat             (tc_beat),
    .tc_tready_q         (tc_tready_q),
    .cs_tdata            (cs_tdata),
    .cs_tvalid           (cs_tvalid),
    .cs_beat             (cs_beat),
    .cs_tready_q         (cs_tready_q),
    .slot_available      (slot_available),
    .allocation_slot     (allocation_slot),
    .allocate            (window_accept),
    .allocate_next       (window_accept_next),
    .command_session     (command_session),
    .command_task_tag    (command_task_tag),
    .command_stag        (command_stag),
    .command_address     (command_address),
    .command_length      (command_length),
    .command_write       (command_write),
    .command_nodata      (command_nodata),
    .response_tc_push    (response_tc_push),
    .response_tc_slot    (response_tc_slot),
    .response_tc_failed  (response_tc_failed),
    .response_cs_push    (response_cs_push),
    .response_cs_slot    (response_cs_slot),
    .response_cs_status  (response_cs_status),
    .response_room       (response_room),
    .response_sent       (response_sent),
    .response_sent_soon  (response_sent_soon),
    .response_sent_slot  (response_sent_slot),
    .notice_set          (notice_set),
    .notice_set_slot     (notice_set_slot),
    .slot_error          (slot_error),
    .notice_taken        (notice_taken),
    .notice_taken_soon   (notice_taken_soon),
    .notice_taken_slot   (notice_taken_slot),
    .response_read       (response_read),
    .response_read_slot  (response_read_slot),
    .response_read_grant (response_read_grant),
    .notice_read         (notice_read),
    .notice_read_slot    (notice_read_slot),
    .notice_read_grant   (notice_read_grant),
    .bank0_data          (bank0_data),
    .bank1_data          (bank1_data),
    .start_ready         (start_ready),
    .start_ready_next    (start_ready_next),
    .start_head          (start_head),
    .start_pop           (start_pop),
    .start_pop_grant     (start_pop_grant),
    .requeue             (requeue),
    .requeue_entry       (requeue_entry),
    .segmenter_holding   (segmenter_holding),
    .event_now           (task_event_now),
    .event_last          (task_event_last),
    .event_next          (task_event_next),
    .wake                (wake_task_manager)
  );

  // ---------------------------------------------------------------------------
  // Segmenters and work request arbiter
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < SEGMENTERS; i++) begin : gen_segmenter
    segmenter u_segmenter (
      .clk             (segmenter_clk[i]),
      .reset_n         (core_logic_reset_n),
      .epoch           (epoch),
      .start_ready     (start_ready),
      .start_head      (start_head),
      .start_pop       (start_pop[i]),
      .start_pop_grant (start_pop_grant[i]),
      .requeue         (requeue[i]),
      .requeue_entry   (requeue_entry[i]),
      .holding_next    (segmenter_holding[i]),
      .offer           (offer[i]),
      .offer_next      (offer_next[i]),
      .request         (request[i]),
      .take            (take[i]),
      .wake            (segmenter_wake[i])
    );
  end

  wr_arbiter #(
    .SEGMENTERS (SEGMENTERS)
  ) u_wr_arbiter (
    .clk         (wr_arbiter_clk),
    .reset_n     (core_logic_reset_n),
    .offer       (offer),
    .request     (request),
    .take        (take),
    .wr_tready   (wr_tready),
    .wr_tvalid_q (wr_tvalid_q),
    .wr_tdata    (wr_tdata),
    .event_now   (issued_now),
    .event_last  (issued_last),
    .event_next  (issued_next),
    .wake        (wr_arbiter_wake)
  );

  // ---------------------------------------------------------------------------
  // Response builder
  // ---------------------------------------------------------------------------

  response_builder u_response_builder (
    .clk                  (response_builder_clk),
    .reset_n              (core_logic_reset_n),
    .tc_push              (response_tc_push),
    .tc_slot              (response_tc_slot),
    .tc_failed            (response_tc_failed),
    .cs_push              (response_cs_push),
    .cs_slot              (response_cs_slot),
    .cs_status            (response_cs_status),
    .room                 (response_room),
    .context_read         (response_read),
    .context_slot         (response_read_slot),
    .context_grant        (response_read_grant),
    .bank0_data           (bank0_data),
    .bank1_data           (bank1_data),
    .session_request      (session_request),
    .session_request_next (session_request_next),
    .session              (session_index),
    .session_grant        (session_grant),
    .session_result       (session_result),
    .result_statsn        (result_statsn),
    .result_expcmdsn      (result_expcmdsn),
    .result_maxcmdsn      (result_maxcmdsn),
    .rs_tready            (rs_tready),
    .rs_tvalid_q          (rs_tvalid_q),
    .rs_tdata             (rs_tdata),
    .rs_tkeep             (rs_tkeep),
    .rs_tlast             (rs_tlast),
    .rs_tuser             (rs_tuser),
    .sent                 (response_sent),
    .sent_next            (response_sent_next),
    .sent_soon            (response_sent_soon),
    .sent_slot            (response_sent_slot),
    .event_now            (sent_now),
    .event_last           (sent_last),
    .wake                 (wake_response_builder)
  );

  // ---------------------------------------------------------------------------
  // Command queue
  // ---------------------------------------------------------------------------

  command_queue u_command_queue (
    .clk               (command_queue_clk),
    .memory_clk        (core_clk),
    .test_mode         (test_mode),
    .reset_n           (core_logic_reset_n),
    .epoch             (epoch),
    .push              (window_accept),
    .push_next         (window_accept_next),
    .push_slot         (allocation_slot),
    .push_session      (command_session),
    .push_length       (command_length),
    .push_write        (command_write),
    .push_nodata       (command_nodata),
    .push_lun          (command_lun),
    .push_cdb          (command_cdb),
    .queue_available   (queue_available),
    .notice_set        (notice_set),
    .notice_set_slot   (notice_set_slot),
    .slot_error        (slot_error),
    .notice_read       (notice_read),
    .notice_read_slot  (notice_read_slot),
    .notice_read_grant (notice_read_grant),
    .bank0_data        (bank0_data),
    .bank1_data        (bank1_data),
    .notice_taken      (notice_taken),
    .notice_taken_next (notice_taken_next),
    .notice_taken_soon (notice_taken_soon),
    .notice_taken_slot (notice_taken_slot),
    .cq_tready         (cq_tready),
    .cq_tvalid_q       (cq_tvalid_q),
    .cq_tdata          (cq_tdata),
    .event_now         (notice_now),
    .event_last        (notice_last),
    .wake              (wake_command_queue)
  );

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  control_regs u_control_regs (
    .clk                (control_clk),
    .counter_clk        (counter_clk),
    .reset_n            (ctrl_logic_reset_n),
    .axil_awvalid       (axil_awvalid),
    .axil_awready_q     (axil_awready_q),
    .axil_awaddr        (axil_awaddr[11:2]),
    .axil_wvalid        (axil_wvalid),
    .axil_wready_q      (axil_wready_q),
    .axil_wdata         (axil_wdata),
    .axil_bvalid_q      (axil_bvalid_q),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready_q     (axil_arready_q),
    .axil_araddr        (axil_araddr[11:2]),
    .axil_rvalid_q      (axil_rvalid_q),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .core_in_reset      (core_in_reset),
    .epoch              (epoch),
    .session_open       (session_open),
    .session_closing    (session_closing),
    .op_request         (op_request),
    .op_code            (op_code),
    .op_session         (op_session),
    .op_expcmdsn        (op_expcmdsn),
    .op_maxcmdsn        (op_maxcmdsn),
    .op_statsn          (op_statsn),
    .op_taken           (op_taken),
    .op_done            (op_done),
    .op_failed          (op_failed),
    .result_expcmdsn    (op_result_expcmdsn),
    .result_maxcmdsn    (op_result_maxcmdsn),
    .result_statsn      (op_result_statsn),
    .result_outstanding (op_result_outstanding),
    .event_now          (event_now),
    .event_last         (event_last),
    .wake               (wake_control)
  );

endmodule
