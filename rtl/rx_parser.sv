// =============================================================================
// rx_parser.sv -- SCSI Command PDU assembly and checks
// =============================================================================

module rx_parser (
  input  logic         clk,
  input  logic         stage_clk,
  input  logic         reset_n,

  // Receive stream
  input  logic         rx_tvalid,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [5:0]   rx_session,
  input  logic         rx_beat,
  output logic         rx_tready_q,

  // Window check
  output logic         window_request,
  output logic         window_request_next,
  input  logic         window_grant,
  input  logic         window_result,
  input  logic         slot_available,
  input  logic         queue_available,

  // Command held until its window result
  output logic [5:0]   command_session,
  output logic [31:0]  command_cmdsn,
  output logic [31:0]  command_task_tag,
  output logic [31:0]  command_stag,
  output logic [63:0]  command_address,
  output logic [23:0]  command_length,
  output logic         command_write,
  output logic         command_nodata,
  output logic [63:0]  command_lun,
  output logic [127:0] command_cdb,

  // Events and clock request
  output logic         event_malformed,
  output logic         event_malformed_last,
  output logic         event_malformed_next,
  output logic         wake
);

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic [255:0] stage_data;
  logic [31:0]  stage_keep;
  logic         stage_last;
  logic [5:0]   stage_session;

  // Loaded at every edge of its gate; the content is used only in the cycle
  // after a transfer, which rx_beat marks
  always_ff @(posedge stage_clk) begin
    stage_data    <= rx_tdata;
    stage_keep    <= rx_tkeep;
    stage_last    <= rx_tlast;
    stage_session <= rx_session;
  end

  function automatic logic [7:0] lane(input logic [255:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  logic [1:0]   beat_count_q;
  logic [1:0]   beat_count_next;
  logic         packet_bad_q;
  logic         header_read_q;
  logic         header_write_q;
  logic         iser_read_q;
  logic         iser_write_q;
  logic [5:0]   session_q;
  logic [31:0]  stag_q;
  logic [63:0]  address_q;
  logic [23:0]  length_q;
  logic [31:0]  cmdsn_q;
  logic [31:0]  task_tag_q;
  logic [63:0]  lun_q;
  logic [31:0]  cdb_head_q;
  logic         packet_done;
  logic         packet_good;

  // ---------------------------------------------------------------------------
  // Field decode
  // ---------------------------------------------------------------------------

  logic       keep_full;
  logic       keep_tail;
  logic [3:0] iser_kind;
  logic       iser_read;
  logic       iser_write;
  logic [7:0] opcode;
  logic       flag_final;
  logic       flag_read;
  logic       flag_write;
  logic [31:0] write_stag;
  logic [63:0] write_address;
  logic [31:0] read_stag;
  logic [63:0] read_address;
  logic [23:0] beat_length;
  logic        length_high;
  logic        length_nonzero;
  logic [31:0] beat_cmdsn;
  logic        header_bad;
  logic        segment_bad;

  assign keep_full = &stage_keep;
  assign keep_tail = (stage_keep == 32'h0000_0FFF);

  // Beat 0
  assign iser_kind     = stage_data[7:4];
  assign iser_write    = stage_data[3];
  assign iser_read     = stage_data[2];
  assign write_stag    = {lane(stage_data, 4), lane(stage_data, 5), lane(stage_data, 6), lane(stage_data, 7)};
  assign write_address = {lane(stage_data, 8),  lane(stage_data, 9),  lane(stage_data, 10), lane(stage_data, 11),
                          lane(stage_data, 12), lane(stage_data, 13), lane(stage_data, 14), lane(stage_data, 15)};
  assign read_stag     = {lane(stage_data, 16), lane(stage_data, 17), lane(stage_data, 18), lane(stage_data, 19)};
  assign read_address  = {lane(stage_data, 20), lane(stage_data, 21), lane(stage_data, 22), lane(stage_data, 23),
                          lane(stage_data, 24), lane(stage_data, 25), lane(stage_data, 26), lane(stage_data, 27)};
  assign opcode        = lane(stage_data, 28);
  assign flag_final    = stage_data[8*29 + 7];
  assign flag_read     = stage_data[8*29 + 6];
  assign flag_write    = stage_data[8*29 + 5];

  assign header_bad = (iser_kind != 4'h1)
                    | (opcode != 8'h01)
                    | !flag_final
                    | (flag_read & flag_write);

  // Beat 1
  assign beat_length    = {lane(stage_data, 17), lane(stage_data, 18), lane(stage_data, 19)};
  assign length_high    = (lane(stage_data, 16) != 8'h00);
  assign length_nonzero = (beat_length != 24'd0);
  assign beat_cmdsn     = {lane(stage_data, 20), lane(stage_data, 21), lane(stage_data, 22), lane(stage_data, 23)};

  assign segment_bad = (lane(stage_data, 0) != 8'h00)
                     | ({lane(stage_data, 1), lane(stage_data, 2), lane(stage_data, 3)} != 24'd0)
                     | length_high
                     | (length_nonzero & !header_read_q & !header_write_q)
                     | (length_nonzero & header_read_q & !iser_read_q)
                     | (length_nonzero & header_write_q & !iser_write_q);

  // ---------------------------------------------------------------------------
  // Packet assembly
  // ---------------------------------------------------------------------------

  // Beat index 3 marks a packet that is too long; it is dropped up to its last beat
  always_comb begin
    beat_count_next = beat_count_q;
    packet_done     = 1'b0;
    packet_good     = 1'b0;
    if (rx_beat) begin
      if (stage_last) begin
        beat_count_next = 2'd0;
        packet_done     = 1'b1;
        packet_good     = (beat_count_q == 2'd2) & keep_tail & !packet_bad_q;
      end else if (beat_count_q != 2'd3) begin
        beat_count_next = beat_count_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count_q <= 2'd0;
    end else begin
      beat_count_q <= beat_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_beat && beat_count_q == 2'd0) begin
      packet_bad_q   <= !keep_full | header_bad;
      header_read_q  <= flag_read;
      header_write_q <= flag_write;
      iser_read_q    <= iser_read;
      iser_write_q   <= iser_write;
      session_q      <= stage_session;
      stag_q         <= flag_write ? write_stag : read_stag;
      address_q      <= flag_write ? write_address : read_address;
    end else if (rx_beat && beat_count_q == 2'd1) begin
      packet_bad_q   <= packet_bad_q | !keep_full | segment_bad;
      length_q       <= beat_length;
      cmdsn_q        <= beat_cmdsn;
      task_tag_q     <= stage_data[127:96];
      lun_q          <= stage_data[95:32];
      cdb_head_q     <= stage_data[255:224];
    end
  end

  // ---------------------------------------------------------------------------
  // Command register and window request
  // ---------------------------------------------------------------------------

  logic command_valid_q;
  logic command_valid_next;
  logic checking_q;
  logic checking_next;
  logic command_load;

  assign command_load = packet_done & packet_good;

  // The window check may be issued only when a slot and a queue entry are
  // held for the command, so an accepted command never waits
  assign window_request = command_valid_q & !checking_q & slot_available & queue_available;

  always_comb begin
    command_valid_next = command_valid_q;
    checking_next      = checking_q;
    if (window_result) begin
      command_valid_next = 1'b0;
      checking_next      = 1'b0;
    end else if (window_request && window_grant) begin
      checking_next = 1'b1;
    end
    if (command_load) begin
      command_valid_next = 1'b1;
    end
  end

  assign window_request_next = command_valid_next & !checking_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid_q <= 1'b0;
      checking_q      <= 1'b0;
    end else begin
      command_valid_q <= command_valid_next;
      checking_q      <= checking_next;
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      command_session  <= session_q;
      command_cmdsn    <= cmdsn_q;
      command_task_tag <= task_tag_q;
      command_stag     <= stag_q;
      command_address  <= address_q;
      command_length   <= length_q;
      command_write    <= header_write_q & (length_q != 24'd0);
      command_nodata   <= (length_q == 24'd0);
      command_lun      <= lun_q;
      command_cdb      <= {stage_data[95:0], cdb_head_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  logic [1:0] arriving_index;
  logic       rx_transfer;
  logic       ready_next;

  assign rx_transfer = rx_tvalid & rx_tready_q;

  // A beat 2 may be taken only while the command register is free, because
  // the stage holds it for one cycle; the index of the beat after the one
  // arriving now is found from the count that this edge leaves
  always_comb begin
    arriving_index = beat_count_next;
    if (rx_transfer) begin
      if (rx_tlast) begin
        arriving_index = 2'd0;
      end else if (beat_count_next != 2'd3) begin
        arriving_index = beat_count_next + 2'd1;
      end
    end
  end

  assign ready_next = !(arriving_index == 2'd2 && command_valid_next);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rx_tready_q <= 1'b0;
    end else begin
      rx_tready_q <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Events and clock request
  // ---------------------------------------------------------------------------

  assign event_malformed_next = packet_done & !packet_good;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_malformed      <= 1'b0;
      event_malformed_last <= 1'b0;
    end else begin
      event_malformed      <= event_malformed_next;
      event_malformed_last <= event_malformed;
    end
  end

  assign wake = command_valid_next | event_malformed_next | event_malformed | (rx_tready_q != ready_next);

endmodule
