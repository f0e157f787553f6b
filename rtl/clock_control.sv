// =============================================================================
// clock_control.sv -- root clock gates, reset synchronizers and epoch
// =============================================================================

module clock_control #(
  parameter int SEGMENTERS = 2,
  parameter int EVENTS     = 9
) (
  input  logic                  core_clk,
  input  logic                  ctrl_clk,
  input  logic                  core_rst_n,
  input  logic                  ctrl_rst_n,
  input  logic                  test_mode,

  // Synchronized resets: for the ports, and a registered copy for the logic
  output logic                  core_port_reset_n,
  output logic                  ctrl_port_reset_n,
  output logic                  ctrl_reset_n,
  output logic                  core_logic_reset_n,
  output logic                  ctrl_logic_reset_n,
  output logic                  core_in_reset,

  // Input streams
  input  logic                  rx_tvalid,
  input  logic                  rx_tready,
  input  logic                  tc_tvalid,
  input  logic                  tc_tready,
  input  logic                  tc_last,
  input  logic                  cs_tvalid,
  input  logic                  cs_tready,
  input  logic                  cs_final,
  output logic                  rx_beat,
  output logic                  tc_beat,
  output logic                  cs_beat,
  output logic                  rx_stage_clk,
  output logic                  tc_stage_clk,
  output logic                  cs_stage_clk,

  // Unit wake requests for the next cycle
  input  logic                  wake_rx_parser,
  input  logic                  wake_seq_window,
  input  logic                  wake_task_manager,
  input  logic                  wake_wr_arbiter,
  input  logic                  wake_response_builder,
  input  logic                  wake_command_queue,
  input  logic [SEGMENTERS-1:0] wake_segmenter,
  input  logic                  wake_control,

  // Unit clocks
  output logic                  rx_parser_clk,
  output logic                  seq_window_clk,
  output logic                  task_manager_clk,
  output logic                  wr_arbiter_clk,
  output logic                  response_builder_clk,
  output logic                  command_queue_clk,
  output logic [SEGMENTERS-1:0] segmenter_clk,
  output logic                  control_clk,
  output logic                  counter_clk,

  // Event flops of the units, for the counter gate
  input  logic [EVENTS-1:0]     event_next,
  input  logic [EVENTS-1:0]     event_now,

  // Transfers between the clocks
  output logic                  ctrl_phase,
  output logic [3:0]            epoch
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic core_reset_n;

  reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_n),
    .port_reset_n (core_port_reset_n)
  );

  reset_sync u_ctrl_reset_sync (
    .clk          (ctrl_clk),
    .reset_n      (ctrl_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (ctrl_reset_n),
    .port_reset_n (ctrl_port_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Ungated core flops: gate enables, input wake flags, reset status, phase
  // ---------------------------------------------------------------------------

  logic                  core_reset_q;
  logic                  rx_beat_q;
  logic                  tc_beat_q;
  logic                  cs_beat_q;
  logic                  rx_parser_enable_q;
  logic                  seq_window_enable_q;
  logic                  task_manager_enable_q;
  logic                  wr_arbiter_enable_q;
  logic                  response_builder_enable_q;
  logic                  command_queue_enable_q;
  logic [SEGMENTERS-1:0] segmenter_enable_q;
  logic                  count_enable_q;
  logic                  epoch_enable_q;
  logic                  phase_seen_q;
  logic                  ctrl_toggle_q;
  logic                  reset_seen_q;
  logic                  ctrl_reset_q;

  logic                  rx_transfer;
  logic                  tc_transfer;
  logic                  cs_transfer;
  logic                  tc_last_transfer;
  logic                  cs_final_transfer;
  logic                  core_resetting;
  logic                  ctrl_resetting;

  assign core_resetting = ~core_reset_n;
  assign ctrl_resetting = ~ctrl_reset_n;
  assign rx_transfer    = rx_tvalid & rx_tready;
  assign tc_transfer    = tc_tvalid & tc_tready;
  assign cs_transfer    = cs_tvalid & cs_tready;

  // Only a last report or a final status is queued for a response, and
  // only a last report sets a notice bit
  assign tc_last_transfer  = tc_transfer & tc_last;
  assign cs_final_transfer = cs_transfer & cs_final;

  // Every gate is held open while its domain is in reset, so the synchronous
  // reset reaches every register behind it; the registered reset keeps the
  // synchronizer output off these flops
  always_ff @(posedge core_clk) begin
    core_reset_q              <= core_resetting;
    rx_beat_q                 <= rx_transfer;
    tc_beat_q                 <= tc_transfer;
    cs_beat_q                 <= cs_transfer;
    rx_parser_enable_q        <= core_reset_q | wake_rx_parser | rx_transfer;
    seq_window_enable_q       <= core_reset_q | wake_seq_window;
    task_manager_enable_q     <= core_reset_q | wake_task_manager | tc_tvalid | cs_tvalid;
    wr_arbiter_enable_q       <= core_reset_q | wake_wr_arbiter;
    response_builder_enable_q <= core_reset_q | wake_response_builder | tc_last_transfer | cs_final_transfer;
    command_queue_enable_q    <= core_reset_q | wake_command_queue | tc_last_transfer;
    segmenter_enable_q        <= {SEGMENTERS{core_reset_q}} | wake_segmenter;
    count_enable_q            <= ctrl_reset_q | (|event_next) | (|event_now);
    epoch_enable_q            <= core_resetting | core_reset_q | reset_seen_q | ctrl_reset_q;
    phase_seen_q              <= ctrl_toggle_q;
  end

  assign core_in_reset = core_reset_q;
  assign rx_beat       = rx_beat_q;
  assign tc_beat       = tc_beat_q;
  assign cs_beat       = cs_beat_q;

  // The logic takes its synchronous reset one edge later, through a flop, so
  // the synchronizer output drives only the port gates and stays fast
  assign core_logic_reset_n = test_mode ? core_reset_n : !core_reset_q;

  // A core cycle ends on a ctrl_clk edge when the control toggle has not
  // moved since the start of the cycle
  assign ctrl_phase = (ctrl_toggle_q == phase_seen_q);

  // ---------------------------------------------------------------------------
  // Input stage gates
  // ---------------------------------------------------------------------------

  clock_gate u_gate_rx_stage (
    .clk       (core_clk),
    .enable    (rx_tvalid | core_reset_q),
    .test_mode (test_mode),
    .gated_clk (rx_stage_clk)
  );

  clock_gate u_gate_tc_stage (
    .clk       (core_clk),
    .enable    (tc_tvalid | core_reset_q),
    .test_mode (test_mode),
    .gated_clk (tc_stage_clk)
  );

  clock_gate u_gate_cs_stage (
    .clk       (core_clk),
    .enable    (cs_tvalid | core_reset_q),
    .test_mode (test_mode),
    .gated_clk (cs_stage_clk)
  );

  // ---------------------------------------------------------------------------
  // Unit root gates
  // ---------------------------------------------------------------------------

  clock_gate u_gate_rx_parser (
    .clk       (core_clk),
    .enable    (rx_parser_enable_q),
    .test_mode (test_mode),
    .gated_clk (rx_parser_clk)
  );

  clock_gate u_gate_seq_window (
    .clk       (core_clk),
    .enable    (seq_window_enable_q),
    .test_mode (test_mode),
    .gated_clk (seq_window_clk)
  );

  clock_gate u_gate_task_manager (
    .clk       (core_clk),
    .enable    (task_manager_enable_q),
    .test_mode (test_mode),
    .gated_clk (task_manager_clk)
  );

  clock_gate u_gate_wr_arbiter (
    .clk       (core_clk),
    .enable    (wr_arbiter_enable_q),
    .test_mode (test_mode),
    .gated_clk (wr_arbiter_clk)
  );

  clock_gate u_gate_response_builder (
    .clk       (core_clk),
    .enable    (response_builder_enable_q),
    .test_mode (test_mode),
    .gated_clk (response_builder_clk)
  );

  clock_gate u_gate_command_queue (
    .clk       (core_clk),
    .enable    (command_queue_enable_q),
    .test_mode (test_mode),
    .gated_clk (command_queue_clk)
  );

  for (genvar i = 0; i < SEGMENTERS; i++) begin : gen_segmenter_gate
    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (segmenter_enable_q[i]),
      .test_mode (test_mode),
      .gated_clk (segmenter_clk[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Control domain: toggle, enables and gates
  // ---------------------------------------------------------------------------

  logic control_enable_q;
  logic epoch_clk;

  always_ff @(posedge ctrl_clk) begin
    control_enable_q <= ctrl_reset_q | wake_control;
    ctrl_reset_q     <= ctrl_resetting;
  end

  assign ctrl_logic_reset_n = test_mode ? ctrl_reset_n : !ctrl_reset_q;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset_q) begin
      ctrl_toggle_q <= 1'b0;
    end else begin
      ctrl_toggle_q <= ~ctrl_toggle_q;
    end
  end

  clock_gate u_gate_control (
    .clk       (ctrl_clk),
    .enable    (control_enable_q),
    .test_mode (test_mode),
    .gated_clk (control_clk)
  );

  // Opened by a core flop: events of the last two core cycles
  clock_gate u_gate_counter (
    .clk       (ctrl_clk),
    .enable    (count_enable_q),
    .test_mode (test_mode),
    .gated_clk (counter_clk)
  );

  clock_gate u_gate_epoch (
    .clk       (ctrl_clk),
    .enable    (epoch_enable_q),
    .test_mode (test_mode),
    .gated_clk (epoch_clk)
  );

  // ---------------------------------------------------------------------------
  // Epoch
  // ---------------------------------------------------------------------------

  logic [3:0] epoch_q;

  // The epoch has no reset of its own: a core reset alone advances it, and
  // both resets together clear it
  always_ff @(posedge epoch_clk) begin
    reset_seen_q <= core_reset_q;
    if (core_reset_q && ctrl_reset_q) begin
      epoch_q <= 4'd0;
    end else if (core_reset_q && !reset_seen_q) begin
      epoch_q <= epoch_q + 4'd1;
    end
  end

  assign epoch = epoch_q;

endmodule
