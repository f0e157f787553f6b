// =============================================================================
// control_regs.sv -- AXI4-Lite registers, session operations and counters
// =============================================================================

module control_regs
  import ferret_pkg::*;
(
  input  logic              clk,
  input  logic              counter_clk,
  input  logic              reset_n,

  // Control port
  input  logic              axil_awvalid,
  output logic              axil_awready_q,
  input  logic [11:2]       axil_awaddr,
  input  logic              axil_wvalid,
  output logic              axil_wready_q,
  input  logic [31:0]       axil_wdata,
  output logic              axil_bvalid_q,
  input  logic              axil_bready,
  output logic [1:0]        axil_bresp,
  input  logic              axil_arvalid,
  output logic              axil_arready_q,
  input  logic [11:2]       axil_araddr,
  output logic              axil_rvalid_q,
  input  logic              axil_rready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,

  // Core state read across the clocks
  input  logic              core_in_reset,
  input  logic [3:0]        epoch,
  input  logic [63:0]       session_open,
  input  logic [63:0]       session_closing,

  // Session operation
  output logic              op_request,
  output logic [1:0]        op_code,
  output logic [5:0]        op_session,
  output logic [31:0]       op_expcmdsn,
  output logic [31:0]       op_maxcmdsn,
  output logic [31:0]       op_statsn,
  input  logic              op_taken,
  input  logic              op_done,
  input  logic              op_failed,
  input  logic [31:0]       result_expcmdsn,
  input  logic [31:0]       result_maxcmdsn,
  input  logic [31:0]       result_statsn,
  input  logic [9:0]        result_outstanding,

  // Core events, two core cycles a control cycle
  input  logic [EVENTS-1:0] event_now,
  input  logic [EVENTS-1:0] event_last,

  output logic              wake
);

  localparam logic [9:0] ADDRESS_ID             = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS         = 10'h001;
  localparam logic [9:0] ADDRESS_SESSION_SEL    = 10'h004;
  localparam logic [9:0] ADDRESS_STAGE_EXPCMDSN = 10'h005;
  localparam logic [9:0] ADDRESS_STAGE_MAXCMDSN = 10'h006;
  localparam logic [9:0] ADDRESS_STAGE_STATSN   = 10'h007;
  localparam logic [9:0] ADDRESS_SESSION_CMD    = 10'h008;
  localparam logic [9:0] ADDRESS_OPEN_LO        = 10'h00C;
  localparam logic [9:0] ADDRESS_OPEN_HI        = 10'h00D;
  localparam logic [9:0] ADDRESS_CLOSING_LO     = 10'h00E;
  localparam logic [9:0] ADDRESS_CLOSING_HI     = 10'h00F;
  localparam logic [9:0] ADDRESS_RB_EXPCMDSN    = 10'h010;
  localparam logic [9:0] ADDRESS_RB_MAXCMDSN    = 10'h011;
  localparam logic [9:0] ADDRESS_RB_STATSN      = 10'h012;
  localparam logic [9:0] ADDRESS_RB_OUTSTANDING = 10'h013;
  localparam logic [9:0] ADDRESS_COUNTERS       = 10'h040;

  localparam logic [31:0] IDENTITY = 32'h4649_0001;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;
  localparam logic [1:0]  OP_READ  = 2'd3;

  // ---------------------------------------------------------------------------
  // Session operation state
  // ---------------------------------------------------------------------------

  logic        op_busy_q;
  logic        op_failed_q;
  logic        op_dropped_q;
  logic        op_request_q;
  logic        op_start;
  logic        op_finish;
  logic        op_drop;
  logic        op_busy_next;
  logic        op_request_next;
  logic [31:0] readback_expcmdsn_q;
  logic [31:0] readback_maxcmdsn_q;
  logic [31:0] readback_statsn_q;
  logic [9:0]  readback_outstanding_q;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic        address_held_q;
  logic        data_held_q;
  logic [9:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        write_act;
  logic        aw_transfer;
  logic        w_transfer;
  logic        b_transfer;
  logic        command_write;
  logic        command_refused;

  assign aw_transfer = axil_awvalid & axil_awready_q;
  assign w_transfer  = axil_wvalid & axil_wready_q;
  assign b_transfer  = axil_bvalid_q & axil_bready;

  // A write acts once both halves are held, and the response follows it
  assign write_act         = address_held_q & data_held_q & !axil_bvalid_q;
  assign address_held_next = (address_held_q & !write_act) | aw_transfer;
  assign data_held_next    = (data_held_q & !write_act) | w_transfer;
  assign bvalid_next       = (axil_bvalid_q & !b_transfer) | write_act;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
      axil_bvalid_q  <= 1'b0;
      axil_awready_q <= 1'b0;
      axil_wready_q  <= 1'b0;
    end else begin
      address_held_q <= address_held_next;
      data_held_q    <= data_held_next;
      axil_bvalid_q  <= bvalid_next;
      axil_awready_q <= axil_awvalid & !aw_transfer & !address_held_next & !bvalid_next;
      axil_wready_q  <= axil_wvalid & !w_transfer & !data_held_next & !bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_transfer) begin
      write_address_q <= axil_awaddr;
    end
    if (w_transfer) begin
      write_data_q <= axil_wdata;
    end
  end

  assign command_write   = write_act & (write_address_q == ADDRESS_SESSION_CMD) & (write_data_q[1:0] != 2'd0);
  assign command_refused = command_write & (op_busy_q | core_in_reset);

  logic refused_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refused_q <= 1'b0;
    end else if (write_act) begin
      refused_q <= command_refused;
    end
  end

  assign axil_bresp = refused_q ? SLVERR : OKAY;

  // ---------------------------------------------------------------------------
  // Configuration and staging
  // ---------------------------------------------------------------------------

  logic [5:0]  session_select_q;
  logic [31:0] stage_expcmdsn_q;
  logic [31:0] stage_maxcmdsn_q;
  logic [31:0] stage_statsn_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      session_select_q <= 6'd0;
      stage_expcmdsn_q <= 32'd0;
      stage_maxcmdsn_q <= 32'd0;
      stage_statsn_q   <= 32'd0;
    end else if (write_act) begin
      case (write_address_q)
        ADDRESS_SESSION_SEL:    session_select_q <= write_data_q[5:0];
        ADDRESS_STAGE_EXPCMDSN: stage_expcmdsn_q <= write_data_q;
        ADDRESS_STAGE_MAXCMDSN: stage_maxcmdsn_q <= write_data_q;
        ADDRESS_STAGE_STATSN:   stage_statsn_q   <= write_data_q;
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Session operation
  // ---------------------------------------------------------------------------

  // The operation is copied when it starts, so later writes to the staging
  // registers do not reach it
  assign op_start  = command_write & !command_refused;
  assign op_drop   = op_busy_q & core_in_reset;
  assign op_finish = op_busy_q & !op_request_q & op_done;

  assign op_request_next = !op_drop & ((op_request_q & !op_taken) | op_start);
  assign op_busy_next    = !op_drop & ((op_busy_q & !op_finish) | op_start);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_busy_q    <= 1'b0;
      op_request_q <= 1'b0;
      op_failed_q  <= 1'b0;
      op_dropped_q <= 1'b0;
    end else begin
      op_busy_q    <= op_busy_next;
      op_request_q <= op_request_next;
      if (op_start) begin
        op_failed_q  <= 1'b0;
        op_dropped_q <= 1'b0;
      end else if (op_drop) begin
        op_dropped_q <= 1'b1;
      end else if (op_finish) begin
        op_failed_q  <= op_failed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_start) begin
      op_code     <= write_data_q[1:0];
      op_session  <= session_select_q;
      op_expcmdsn <= stage_expcmdsn_q;
      op_maxcmdsn <= stage_maxcmdsn_q;
      op_statsn   <= stage_statsn_q;
    end
  end

  assign op_request = op_request_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readback_expcmdsn_q    <= 32'd0;
      readback_maxcmdsn_q    <= 32'd0;
      readback_statsn_q      <= 32'd0;
      readback_outstanding_q <= 10'd0;
    end else if (op_finish && op_code == OP_READ) begin
      readback_expcmdsn_q    <= result_expcmdsn;
      readback_maxcmdsn_q    <= result_maxcmdsn;
      readback_statsn_q      <= result_statsn;
      readback_outstanding_q <= result_outstanding;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [31:0] counter_q [EVENTS];

  // Each core event is seen once: in the second core cycle of the control
  // cycle directly, and in the first through its delayed copy
  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < EVENTS; i++) begin
      if (!reset_n) begin
        counter_q[i] <= 32'd0;
      end else begin
        counter_q[i] <= counter_q[i] + 32'(event_now[i]) + 32'(event_last[i]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic        read_held_q;
  logic [9:0]  read_address_q;
  logic        read_held_next;
  logic        rvalid_next;
  logic        ar_transfer;
  logic        r_transfer;
  logic        read_act;
  logic [31:0] read_value;
  logic [31:0] status_word;

  assign ar_transfer    = axil_arvalid & axil_arready_q;
  assign r_transfer     = axil_rvalid_q & axil_rready;
  assign read_act       = read_held_q & !axil_rvalid_q;
  assign read_held_next = (read_held_q & !read_act) | ar_transfer;
  assign rvalid_next    = (axil_rvalid_q & !r_transfer) | read_act;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_held_q    <= 1'b0;
      axil_rvalid_q  <= 1'b0;
      axil_arready_q <= 1'b0;
    end else begin
      read_held_q    <= read_held_next;
      axil_rvalid_q  <= rvalid_next;
      axil_arready_q <= axil_arvalid & !ar_transfer & !read_held_next & !rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_transfer) begin
      read_address_q <= axil_araddr;
    end
  end

  assign status_word = {21'd0, op_dropped_q, op_failed_q, op_busy_q, epoch, 3'd0, core_in_reset};

  always_comb begin
    read_value = 32'd0;
    case (read_address_q)
      ADDRESS_ID:             read_value = IDENTITY;
      ADDRESS_STATUS:         read_value = status_word;
      ADDRESS_SESSION_SEL:    read_value = {26'd0, session_select_q};
      ADDRESS_STAGE_EXPCMDSN: read_value = stage_expcmdsn_q;
      ADDRESS_STAGE_MAXCMDSN: read_value = stage_maxcmdsn_q;
      ADDRESS_STAGE_STATSN:   read_value = stage_statsn_q;
      ADDRESS_OPEN_LO:        read_value = session_open[31:0];
      ADDRESS_OPEN_HI:        read_value = session_open[63:32];
      ADDRESS_CLOSING_LO:     read_value = session_closing[31:0];
      ADDRESS_CLOSING_HI:     read_value = session_closing[63:32];
      ADDRESS_RB_EXPCMDSN:    read_value = readback_expcmdsn_q;
      ADDRESS_RB_MAXCMDSN:    read_value = readback_maxcmdsn_q;
      ADDRESS_RB_STATSN:      read_value = readback_statsn_q;
      ADDRESS_RB_OUTSTANDING: read_value = {22'd0, readback_outstanding_q};
      default: begin
        for (int i = 0; i < EVENTS; i++) begin
          if (read_address_q == ADDRESS_COUNTERS + 10'(i)) begin
            read_value = counter_q[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_act) begin
      axil_rdata <= read_value;
    end
  end

  assign axil_rresp = OKAY;

  // ---------------------------------------------------------------------------
  // Clock request
  // ---------------------------------------------------------------------------

  assign wake = axil_awvalid | axil_wvalid | axil_arvalid
              | address_held_next | data_held_next | bvalid_next
              | read_held_next | rvalid_next | op_busy_next;

endmodule
