// =============================================================================
// task_manager.sv -- task slots, contexts, status checks and start queue
// =============================================================================

module task_manager
  import ferret_pkg::*;
#(
  parameter int SEGMENTERS  = 2,
  parameter int QUEUE_DEPTH = SEGMENTERS + 4
) (
  input  logic                  clk,
  input  logic                  tc_stage_clk,
  input  logic                  cs_stage_clk,
  input  logic                  memory_clk,
  input  logic                  test_mode,
  input  logic                  reset_n,
  input  logic [3:0]            epoch,

  // Transport completions
  input  logic [63:0]           tc_tdata,
  input  logic                  tc_tvalid,
  input  logic                  tc_beat,
  output logic                  tc_tready_q,

  // Command status
  input  logic [127:0]          cs_tdata,
  input  logic                  cs_tvalid,
  input  logic                  cs_beat,
  output logic                  cs_tready_q,

  // Allocation
  output logic                  slot_available,
  output logic [8:0]            allocation_slot,
  input  logic                  allocate,
  input  logic                  allocate_next,
  input  logic [5:0]            command_session,
  input  logic [31:0]           command_task_tag,
  input  logic [31:0]           command_stag,
  input  logic [63:0]           command_address,
  input  logic [23:0]           command_length,
  input  logic                  command_write,
  input  logic                  command_nodata,

  // Responses
  output logic                  response_tc_push,
  output logic [8:0]            response_tc_slot,
  output logic                  response_tc_failed,
  output logic                  response_cs_push,
  output logic [8:0]            response_cs_slot,
  output logic [7:0]            response_cs_status,
  input  logic [3:0]            response_room,
  input  logic                  response_sent,
  input  logic                  response_sent_soon,
  input  logic [8:0]            response_sent_slot,

  // Transfer-done notices
  output logic                  notice_set,
  output logic [8:0]            notice_set_slot,
  output logic [511:0]          slot_error,
  input  logic                  notice_taken,
  input  logic                  notice_taken_soon,
  input  logic [8:0]            notice_taken_slot,

  // Context reads
  input  logic                  response_read,
  input  logic [8:0]            response_read_slot,
  output logic                  response_read_grant,
  input  logic                  notice_read,
  input  logic [8:0]            notice_read_slot,
  output logic                  notice_read_grant,
  output logic [191:0]          bank0_data,
  output logic [191:0]          bank1_data,

  // Start queue
  output logic                  start_ready,
  output logic                  start_ready_next,
  output task_entry_t           start_head,
  input  logic [SEGMENTERS-1:0] start_pop,
  output logic [SEGMENTERS-1:0] start_pop_grant,
  input  logic [SEGMENTERS-1:0] requeue,
  input  task_entry_t           requeue_entry [SEGMENTERS],
  input  logic [SEGMENTERS-1:0] segmenter_holding,

  // Events and clock request
  output logic [2:0]            event_now,
  output logic [2:0]            event_last,
  output logic [2:0]            event_next,
  output logic                  wake
);

  localparam int TC_ERROR   = 0;
  localparam int TC_DROPPED = 1;
  localparam int CS_DROPPED = 2;

  // ---------------------------------------------------------------------------
  // Input stages
  // ---------------------------------------------------------------------------

  logic [14:0]  tc_stage;
  logic [85:0]  cs_stage;

  // Only the fields that the checks read are staged
  always_ff @(posedge tc_stage_clk) begin
    tc_stage <= {tc_tdata[32], tc_tdata[25:12]};
  end

  always_ff @(posedge cs_stage_clk) begin
    cs_stage <= {cs_tdata[127:64], cs_tdata[23:16], cs_tdata[13:0]};
  end

  logic        tc_last;
  logic [8:0]  tc_slot;
  logic [3:0]  tc_epoch;
  logic        tc_error;
  logic [3:0]  cs_epoch;
  logic [8:0]  cs_slot;
  logic        cs_final;
  logic [7:0]  cs_status;
  logic [63:0] cs_handle;

  assign tc_last   = tc_stage[0];
  assign tc_slot   = tc_stage[9:1];
  assign tc_epoch  = tc_stage[13:10];
  assign tc_error  = tc_stage[14];
  assign cs_epoch  = cs_stage[3:0];
  assign cs_slot   = cs_stage[12:4];
  assign cs_final  = cs_stage[13];
  assign cs_status = cs_stage[21:14];
  assign cs_handle = cs_stage[85:22];

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  // The flag means no-data while allocated, and one of response and notice
  // done while answered; the error bit means failed while started and the
  // notice error while answered
  logic [1:0]   slot_state_q [512];
  logic [511:0] slot_flag_q;
  logic [511:0] slot_error_q;

  logic [1:0]   tc_state;
  logic [1:0]   cs_state;
  logic         tc_current;
  logic         cs_current;
  logic         tc_take;
  logic         cs_start;
  logic         cs_answer;
  logic         tc_failed;

  assign tc_state   = slot_state_q[tc_slot];
  assign cs_state   = slot_state_q[cs_slot];
  assign tc_current = tc_beat & (tc_epoch == epoch);
  assign cs_current = cs_beat & (cs_epoch == epoch);

  assign tc_take   = tc_current & (tc_state == SLOT_STARTED);
  assign tc_failed = slot_error_q[tc_slot] | tc_error;
  assign cs_start  = cs_current & !cs_final & (cs_state == SLOT_ALLOCATED) & !slot_flag_q[cs_slot];
  assign cs_answer = cs_current & cs_final & (cs_state == SLOT_ALLOCATED);

  assign response_tc_push   = tc_take & tc_last;
  assign response_tc_slot   = tc_slot;
  assign response_tc_failed = tc_failed;
  assign response_cs_push   = cs_answer;
  assign response_cs_slot   = cs_slot;
  assign response_cs_status = cs_status;
  assign notice_set         = tc_take & tc_last;
  assign notice_set_slot    = tc_slot;
  assign slot_error         = slot_error_q;

  // Each slot judges the checks against its own state, so the updates do not
  // wait for the selected state above; transitions start from distinct
  // states, so no two of them meet on one slot
  logic [511:0] allocate_hit;
  logic [511:0] tc_hit;
  logic [511:0] cs_hit;
  logic [511:0] sent_hit;
  logic [511:0] noticed_hit;

  always_comb begin
    for (int s = 0; s < 512; s++) begin
      allocate_hit[s] = allocate & (allocation_slot == 9'(s));
      tc_hit[s]       = tc_current & (tc_slot == 9'(s)) & (slot_state_q[s] == SLOT_STARTED);
      cs_hit[s]       = cs_current & (cs_slot == 9'(s)) & (slot_state_q[s] == SLOT_ALLOCATED);
      sent_hit[s]     = response_sent & (response_sent_slot == 9'(s));
      noticed_hit[s]  = notice_taken & (notice_taken_slot == 9'(s));
    end
  end

  // Next slot values
  logic [1:0]   slot_state_next [512];
  logic [511:0] slot_flag_next;
  logic [511:0] slot_error_next;

  always_comb begin
    for (int s = 0; s < 512; s++) begin
      slot_state_next[s] = slot_state_q[s];
      if (!reset_n) begin
        slot_state_next[s] = SLOT_FREE;
      end else if (allocate_hit[s]) begin
        slot_state_next[s] = SLOT_ALLOCATED;
      end else if (cs_hit[s] && !cs_final && !slot_flag_q[s]) begin
        slot_state_next[s] = SLOT_STARTED;
      end else if ((cs_hit[s] && cs_final) || (tc_hit[s] && tc_last)) begin
        slot_state_next[s] = SLOT_ANSWERED;
      end else if (slot_state_q[s] == SLOT_ANSWERED) begin
        if ((sent_hit[s] && noticed_hit[s]) || (slot_flag_q[s] && (sent_hit[s] || noticed_hit[s]))) begin
          slot_state_next[s] = SLOT_FREE;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 512; s++) begin
      slot_flag_next[s]  = slot_flag_q[s];
      slot_error_next[s] = slot_error_q[s];
      if (allocate_hit[s]) begin
        slot_flag_next[s]  = command_nodata;
        slot_error_next[s] = 1'b0;
      end else if (cs_hit[s] && cs_final) begin
        slot_flag_next[s]  = 1'b1;
      end else if (tc_hit[s]) begin
        slot_error_next[s] = slot_error_q[s] | tc_error;
        if (tc_last) begin
          slot_flag_next[s] = 1'b0;
        end
      end else if (sent_hit[s] || noticed_hit[s]) begin
        slot_flag_next[s]  = 1'b1;
      end
    end
  end

  // Slot groups
  localparam int GROUP_SLOTS = 32;
  localparam int GROUPS      = 512 / GROUP_SLOTS;
  localparam int GROUP_SHIFT = $clog2(GROUP_SLOTS);

  logic [GROUPS-1:0] group_event;

  // A group is clocked only when an event names one of its slots, and always
  // in reset. The enable is decoded from event flops and slot numbers alone,
  // so it settles early in the cycle. The gates are instantiated because
  // synthesis finds only the per-slot enables, which are too small to gate.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_event[g] = !reset_n
                     | (allocate & ((allocation_slot >> GROUP_SHIFT) == 9'(g)))
                     | (tc_current & ((tc_slot >> GROUP_SHIFT) == 9'(g)))
                     | (cs_current & ((cs_slot >> GROUP_SHIFT) == 9'(g)))
                     | (response_sent & ((response_sent_slot >> GROUP_SHIFT) == 9'(g)))
                     | (notice_taken & ((notice_taken_slot >> GROUP_SHIFT) == 9'(g)));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_slot_group
    localparam int FIRST = g * GROUP_SLOTS;

    logic                   group_clk;
    logic [1:0]             state_q [GROUP_SLOTS];
    logic [GROUP_SLOTS-1:0] flag_q;
    logic [GROUP_SLOTS-1:0] error_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (group_event[g]),
      .test_mode (test_mode),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < GROUP_SLOTS; i++) begin
        state_q[i] <= slot_state_next[FIRST + i];
        flag_q[i]  <= slot_flag_next[FIRST + i];
        error_q[i] <= slot_error_next[FIRST + i];
      end
    end

    for (genvar i = 0; i < GROUP_SLOTS; i++) begin : gen_slot
      assign slot_state_q[FIRST + i] = state_q[i];
    end

    assign slot_flag_q[FIRST +: GROUP_SLOTS]  = flag_q;
    assign slot_error_q[FIRST +: GROUP_SLOTS] = error_q;
  end

  logic slot_change;

  assign slot_change = allocate | response_sent | notice_taken;

  // ---------------------------------------------------------------------------
  // Allocator
  // ---------------------------------------------------------------------------

  logic [511:0] free_slots;
  logic         finder_found;
  logic [1:0]   finder_busy_q;
  logic [1:0]   finder_busy_next;
  logic [1:0]   allocate_block_q;

  always_comb begin
    for (int s = 0; s < 512; s++) begin
      free_slots[s] = (slot_state_q[s] == SLOT_FREE);
    end
  end

  slot_finder u_allocator (
    .clk        (clk),
    .reset_n    (reset_n),
    .candidates (free_slots),
    .found      (finder_found),
    .slot       (allocation_slot)
  );

  // The finder runs two edges behind the slot state, so its result is held
  // back for two cycles after an allocation
  assign finder_busy_next = slot_change ? 2'd2 : (finder_busy_q != 2'd0) ? finder_busy_q - 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finder_busy_q    <= 2'd2;
      allocate_block_q <= 2'd0;
    end else begin
      finder_busy_q    <= finder_busy_next;
      allocate_block_q <= allocate ? 2'd2 : (allocate_block_q != 2'd0) ? allocate_block_q - 2'd1 : 2'd0;
    end
  end

  assign slot_available = finder_found & (allocate_block_q == 2'd0);

  // ---------------------------------------------------------------------------
  // Task banks and their arbiter
  // ---------------------------------------------------------------------------

  logic         start_read;
  logic [8:0]   start_read_slot;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [1:0]   response_grant_bank;
  logic [1:0]   start_grant_bank;
  logic [1:0]   notice_grant_bank;
  logic [191:0] context_word;

  assign context_word = {32'd0, command_nodata, command_write, command_session, command_length,
                         command_address, command_stag, command_task_tag};

  // Priority: allocation write, response read, start read, notice read
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b]          = allocate && allocation_slot[0] == 1'(b);
      response_grant_bank[b] = response_read && response_read_slot[0] == 1'(b) && !bank_write[b];
      start_grant_bank[b]    = start_read && start_read_slot[0] == 1'(b) && !bank_write[b] && !response_grant_bank[b];
      notice_grant_bank[b]   = notice_read && notice_read_slot[0] == 1'(b) && !bank_write[b]
                               && !response_grant_bank[b] && !start_grant_bank[b];
      bank_enable[b]         = bank_write[b] | response_grant_bank[b] | start_grant_bank[b] | notice_grant_bank[b];
      if (bank_write[b]) begin
        bank_address[b] = allocation_slot[8:1];
      end else if (response_grant_bank[b]) begin
        bank_address[b] = response_read_slot[8:1];
      end else if (start_grant_bank[b]) begin
        bank_address[b] = start_read_slot[8:1];
      end else begin
        bank_address[b] = notice_read_slot[8:1];
      end
    end
  end

  assign response_read_grant = |response_grant_bank;
  assign notice_read_grant   = |notice_grant_bank;

  task_bank u_bank0 (
    .clk        (memory_clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (context_word),
    .read_data  (bank0_data)
  );

  task_bank u_bank1 (
    .clk        (memory_clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (context_word),
    .read_data  (bank1_data)
  );

  // ---------------------------------------------------------------------------
  // Start pipeline: context read, then start queue
  // ---------------------------------------------------------------------------

  logic         start_pending_q;
  logic         start_loading_q;
  logic [8:0]   start_slot_q;
  logic [63:0]  start_handle_q;
  logic         start_pending_next;
  logic         start_loading_next;
  logic [191:0] start_context;
  task_entry_t  start_entry;

  assign start_read      = start_pending_q;
  assign start_read_slot = start_slot_q;

  assign start_pending_next = cs_start | (start_pending_q & !(|start_grant_bank));
  assign start_loading_next = start_pending_q & (|start_grant_bank);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pending_q <= 1'b0;
      start_loading_q <= 1'b0;
    end else begin
      start_pending_q <= start_pending_next;
      start_loading_q <= start_loading_next;
    end
  end

  // Loaded from every taken beat, which keeps the slot check off the enable.
  // cs_tready holds the next beat back until the start has been queued.
  always_ff @(posedge clk) begin
    if (cs_beat) begin
      start_slot_q   <= cs_slot;
      start_handle_q <= cs_handle;
    end
  end

  assign start_context = start_slot_q[0] ? bank1_data : bank0_data;

  always_comb begin
    start_entry         = '0;
    start_entry.slot    = start_slot_q;
    start_entry.handle  = start_handle_q;
    start_entry.stag    = start_context[63:32];
    start_entry.address = start_context[127:64];
    start_entry.length  = start_context[151:128];
    start_entry.index   = 12'd0;
    start_entry.session = start_context[157:152];
    start_entry.write   = start_context[158];
  end

  // ---------------------------------------------------------------------------
  // Start queue
  // ---------------------------------------------------------------------------

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(QUEUE_DEPTH + 1);

  task_entry_t              queue_entry_q [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] queue_head_q;
  logic [POINTER_WIDTH-1:0] queue_tail_q;
  logic [COUNT_WIDTH-1:0]   queue_count_q;
  logic [COUNT_WIDTH-1:0]   queue_count_next;
  logic                     requeue_any;
  task_entry_t              requeue_pick;
  logic                     queue_pop;
  logic [POINTER_WIDTH-1:0] second_tail;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_comb begin
    requeue_any  = |requeue;
    requeue_pick = '0;
    for (int i = 0; i < SEGMENTERS; i++) begin
      if (requeue[i]) begin
        requeue_pick = requeue_entry[i];
      end
    end
  end

  // One pop a cycle, lowest segmenter first
  always_comb begin
    start_pop_grant = '0;
    for (int i = SEGMENTERS - 1; i >= 0; i--) begin
      if (start_pop[i] && queue_count_q != '0) begin
        start_pop_grant    = '0;
        start_pop_grant[i] = 1'b1;
      end
    end
  end

  assign queue_pop   = |start_pop_grant;
  assign start_ready = (queue_count_q != '0);
  assign second_tail = advance(queue_tail_q);

  // The head pointer never passes QUEUE_DEPTH - 1, and the read is written so
  // that no pointer value leaves the array
  always_comb begin
    start_head = queue_entry_q[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_head_q == POINTER_WIDTH'(i)) begin
        start_head = queue_entry_q[i];
      end
    end
  end

  assign queue_count_next = queue_count_q
                          + COUNT_WIDTH'(requeue_any)
                          + COUNT_WIDTH'(start_loading_q)
                          - COUNT_WIDTH'(queue_pop);

  assign start_ready_next = (queue_count_next != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_next;
      if (queue_pop) begin
        queue_head_q <= advance(queue_head_q);
      end
      if (requeue_any && start_loading_q) begin
        queue_tail_q <= advance(second_tail);
      end else if (requeue_any || start_loading_q) begin
        queue_tail_q <= second_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (requeue_any) begin
      queue_entry_q[queue_tail_q] <= requeue_pick;
      if (start_loading_q) begin
        queue_entry_q[second_tail] <= start_entry;
      end
    end else if (start_loading_q) begin
      queue_entry_q[queue_tail_q] <= start_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  logic tc_ready_next;
  logic cs_ready_next;
  logic room_for_start;
  logic clocked_next;

  // Ready is raised only for a cycle in which this unit's root gate will be
  // open, so that every transfer meets the edge that drops ready after it.
  // An idle unit therefore raises ready one cycle after the valid.
  assign clocked_next = wake | tc_tvalid | cs_tvalid;

  // Five pushes into the response queue can follow before a beat taken now
  // is answered: three from tc_ and two from cs_, which takes a beat at most
  // every other cycle
  assign room_for_start = (32'(queue_count_next) + SEGMENTERS + 1 <= QUEUE_DEPTH);
  assign tc_ready_next  = clocked_next & (response_room >= 4'd5);
  assign cs_ready_next  = clocked_next & (response_room >= 4'd5) & room_for_start
                        & !(cs_tvalid & cs_tready_q) & !start_pending_next & !start_loading_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tc_tready_q <= 1'b0;
      cs_tready_q <= 1'b0;
    end else begin
      tc_tready_q <= tc_ready_next;
      cs_tready_q <= cs_ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Events and clock request
  // ---------------------------------------------------------------------------

  always_comb begin
    event_next             = '0;
    event_next[TC_ERROR]   = tc_take & tc_error;
    event_next[TC_DROPPED] = tc_beat & !tc_take;
    event_next[CS_DROPPED] = cs_beat & !cs_start & !cs_answer;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_now  <= '0;
      event_last <= '0;
    end else begin
      event_now  <= event_next;
      event_last <= event_now;
    end
  end

  assign wake = allocate_next | response_sent_soon | notice_taken_soon | (|segmenter_holding)
              | slot_change | (finder_busy_next != 2'd0) | (allocate_block_q != 2'd0)
              | start_pending_next | start_loading_next | (queue_count_next != '0)
              | (|event_next) | (|event_now);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  queue_bound: assert property (@(posedge clk) disable iff (!reset_n)
    32'(queue_count_q) <= QUEUE_DEPTH);

  pop_only_when_filled: assert property (@(posedge clk) disable iff (!reset_n)
    queue_pop |-> queue_count_q != '0);

  single_requeue: assert property (@(posedge clk) disable iff (!reset_n)
    $onehot0(requeue));

  start_not_overrun: assert property (@(posedge clk) disable iff (!reset_n)
    cs_beat |-> !start_pending_q && !start_loading_q);

endmodule
