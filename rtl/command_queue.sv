// =============================================================================
// command_queue.sv -- command descriptors and transfer-done notices on cq_
// =============================================================================

module command_queue (
  input  logic         clk,
  input  logic         memory_clk,
  input  logic         test_mode,
  input  logic         reset_n,
  input  logic [3:0]   epoch,

  // Accepted commands
  input  logic         push,
  input  logic         push_next,
  input  logic [8:0]   push_slot,
  input  logic [5:0]   push_session,
  input  logic [23:0]  push_length,
  input  logic         push_write,
  input  logic         push_nodata,
  input  logic [63:0]  push_lun,
  input  logic [127:0] push_cdb,
  output logic         queue_available,

  // Notices
  input  logic         notice_set,
  input  logic [8:0]   notice_set_slot,
  input  logic [511:0] slot_error,
  output logic         notice_read,
  output logic [8:0]   notice_read_slot,
  input  logic         notice_read_grant,
  input  logic [191:0] bank0_data,
  input  logic [191:0] bank1_data,
  output logic         notice_taken,
  output logic         notice_taken_next,
  output logic         notice_taken_soon,
  output logic [8:0]   notice_taken_slot,

  // Command queue stream
  input  logic         cq_tready,
  output logic         cq_tvalid_q,
  output logic [255:0] cq_tdata,

  output logic         event_now,
  output logic         event_last,
  output logic         wake
);

  // ---------------------------------------------------------------------------
  // Descriptor store: SRAM behind a head register
  // ---------------------------------------------------------------------------

  // Entry: cdb, lun, length, session, slot, nodata, write
  localparam int ENTRY = 233;

  logic [ENTRY-1:0] push_entry;
  logic [ENTRY-1:0] head_q;
  logic             head_valid_q;
  logic             head_valid_next;
  logic [8:0]       total_q;
  logic [8:0]       total_next;
  logic [8:0]       sram_count_q;
  logic [8:0]       sram_count_next;
  logic             sram_empty_q;
  logic [7:0]       write_pointer_q;
  logic [7:0]       read_pointer_q;
  logic             read_pending_q;
  logic             push_to_head;
  logic             push_to_sram;
  logic             sram_read;
  logic             head_taken;
  logic             descriptor_taken;
  logic             descriptor_taken_q;
  logic [255:0]     sram_data;

  assign push_entry = {push_cdb, push_lun, push_length, push_session, push_slot, push_nodata, push_write};

  // A command skips the SRAM when nothing waits in it
  assign push_to_head    = push & sram_empty_q & !read_pending_q & !head_valid_q;
  assign push_to_sram    = push & !push_to_head;
  assign sram_read       = !sram_empty_q & !read_pending_q & !head_valid_q & !push;
  assign sram_count_next = push_to_sram ? sram_count_q + 9'd1
                         : sram_read    ? sram_count_q - 9'd1
                         :                sram_count_q;

  queue_memory u_memory (
    .clk        (memory_clk),
    .test_mode  (test_mode),
    .enable     (push_to_sram | sram_read),
    .write      (push_to_sram),
    .address    (push_to_sram ? write_pointer_q : read_pointer_q),
    .write_data ({23'd0, push_entry}),
    .read_data  (sram_data)
  );

  assign head_valid_next = (head_valid_q & !head_taken) | push_to_head | read_pending_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q    <= 1'b0;
      read_pending_q  <= 1'b0;
      sram_count_q    <= 9'd0;
      sram_empty_q    <= 1'b1;
      total_q         <= 9'd0;
      write_pointer_q <= 8'd0;
      read_pointer_q  <= 8'd0;
    end else begin
      head_valid_q   <= head_valid_next;
      read_pending_q <= sram_read;
      sram_count_q   <= sram_count_next;
      sram_empty_q   <= (sram_count_next == 9'd0);
      total_q        <= total_next;
      if (push_to_sram) begin
        write_pointer_q <= write_pointer_q + 8'd1;
      end
      if (sram_read) begin
        read_pointer_q <= read_pointer_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_to_head) begin
      head_q <= push_entry;
    end else if (read_pending_q) begin
      head_q <= sram_data[ENTRY-1:0];
    end
  end

  // Counts the descriptors in the SRAM, the head and the output register; a
  // descriptor taken on cq_ leaves the count one cycle later, which keeps
  // cq_tready off the counter
  assign total_next = total_q + 9'(push) - 9'(descriptor_taken_q);

  assign queue_available = (total_q != 9'd256);

  // ---------------------------------------------------------------------------
  // Notices: one pending bit per slot
  // ---------------------------------------------------------------------------

  logic [511:0] notice_pending_q;
  logic         finder_found;
  logic [8:0]   finder_slot;
  logic [1:0]   finder_busy_q;
  logic [1:0]   finder_busy_next;
  logic         notice_loading_q;
  logic         notice_valid_q;
  logic         notice_valid_next;
  logic [8:0]   notice_slot_q;
  logic [5:0]   notice_session_q;
  logic         notice_write_q;
  logic         notice_error_q;
  logic         notice_start;
  logic         notice_out;
  logic [191:0] notice_context;

  slot_finder u_notice_finder (
    .clk        (clk),
    .reset_n    (reset_n),
    .candidates (notice_pending_q),
    .found      (finder_found),
    .slot       (finder_slot)
  );

  // The finder runs two edges behind the pending bits, so it rests for two
  // cycles after a bit is cleared
  assign notice_read      = finder_found & (finder_busy_q == 2'd0) & !notice_loading_q & !notice_valid_q;
  assign notice_read_slot = finder_slot;
  assign notice_start     = notice_read & notice_read_grant;

  assign finder_busy_next = (notice_set | notice_start) ? 2'd2
                          : (finder_busy_q != 2'd0) ? finder_busy_q - 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 512; s++) begin
      if (!reset_n) begin
        notice_pending_q[s] <= 1'b0;
      end else if (notice_set && notice_set_slot == 9'(s)) begin
        notice_pending_q[s] <= 1'b1;
      end else if (notice_start && finder_slot == 9'(s)) begin
        notice_pending_q[s] <= 1'b0;
      end
    end
  end

  assign notice_context    = notice_slot_q[0] ? bank1_data : bank0_data;
  assign notice_valid_next = notice_loading_q | (notice_valid_q & !notice_out);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finder_busy_q    <= 2'd0;
      notice_loading_q <= 1'b0;
      notice_valid_q   <= 1'b0;
    end else begin
      finder_busy_q    <= finder_busy_next;
      notice_loading_q <= notice_start;
      notice_valid_q   <= notice_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (notice_start) begin
      notice_slot_q <= finder_slot;
    end
    if (notice_loading_q) begin
      notice_session_q <= notice_context[157:152];
      notice_write_q   <= notice_context[158];
      notice_error_q   <= slot_error[notice_slot_q];
    end
  end

  // ---------------------------------------------------------------------------
  // Output register: descriptors and notices alternate
  // ---------------------------------------------------------------------------

  logic             out_load;
  logic             out_valid_next;
  logic             choose_notice;
  logic             last_notice_q;
  logic             out_notice_q;
  logic             out_write_q;
  logic             out_flag_q;
  logic [8:0]       out_slot_q;
  logic [5:0]       out_session_q;
  logic [23:0]      out_length_q;
  logic [63:0]      out_lun_q;
  logic [127:0]     out_cdb_q;
  logic [3:0]       out_epoch_q;

  assign out_load       = !cq_tvalid_q | cq_tready;
  assign choose_notice  = notice_valid_q & (!head_valid_q | !last_notice_q);
  assign head_taken     = out_load & head_valid_q & !choose_notice;
  assign notice_out     = out_load & choose_notice;
  assign out_valid_next = out_load ? (head_valid_q | notice_valid_q) : cq_tvalid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cq_tvalid_q   <= 1'b0;
      last_notice_q <= 1'b0;
    end else begin
      cq_tvalid_q <= out_valid_next;
      if (head_taken || notice_out) begin
        last_notice_q <= notice_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (notice_out || head_taken) begin
      out_epoch_q <= epoch;
    end
    if (notice_out) begin
      out_notice_q  <= 1'b1;
      out_write_q   <= notice_write_q;
      out_flag_q    <= notice_error_q;
      out_slot_q    <= notice_slot_q;
      out_session_q <= notice_session_q;
      out_length_q  <= 24'd0;
      out_lun_q     <= 64'd0;
      out_cdb_q     <= 128'd0;
    end else if (head_taken) begin
      out_notice_q  <= 1'b0;
      {out_cdb_q, out_lun_q, out_length_q, out_session_q, out_slot_q, out_flag_q, out_write_q} <= head_q;
    end
  end

  assign cq_tdata = {out_cdb_q, out_lun_q, 8'd0, out_length_q, 9'd0, out_session_q, out_slot_q,
                     out_epoch_q, out_flag_q, out_write_q, 1'b0, out_notice_q};

  // ---------------------------------------------------------------------------
  // Transfers on cq_
  // ---------------------------------------------------------------------------

  assign descriptor_taken  = cq_tvalid_q & cq_tready & !out_notice_q;
  assign notice_taken_next = cq_tvalid_q & cq_tready & out_notice_q;
  assign notice_taken_soon = cq_tvalid_q & out_notice_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      notice_taken       <= 1'b0;
      descriptor_taken_q <= 1'b0;
      event_last         <= 1'b0;
    end else begin
      notice_taken       <= notice_taken_next;
      descriptor_taken_q <= descriptor_taken;
      event_last         <= notice_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (notice_taken_next) begin
      notice_taken_slot <= out_slot_q;
    end
  end

  assign event_now = notice_taken;

  assign wake = push_next | (total_next != 9'd0) | cq_tvalid_q | head_valid_q | notice_valid_q
              | finder_found | (finder_busy_q != 2'd0) | (finder_busy_next != 2'd0)
              | notice_start | notice_loading_q | notice_taken;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  no_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    push |-> total_q != 9'd256);

  sram_bound: assert property (@(posedge clk) disable iff (!reset_n)
    sram_count_q <= 9'd256);

endmodule
