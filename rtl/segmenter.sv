// =============================================================================
// segmenter.sv -- splits started tasks into 4 KB work requests
// =============================================================================

module segmenter
  import ferret_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  epoch,

  // Start queue
  input  logic        start_ready,
  input  task_entry_t start_head,
  output logic        start_pop,
  input  logic        start_pop_grant,
  output logic        requeue,
  output task_entry_t requeue_entry,
  output logic        holding_next,

  // Work request offer
  output logic        offer,
  output logic        offer_next,
  output logic [205:0] request,
  input  logic        take,

  output logic        wake
);

  // ---------------------------------------------------------------------------
  // Task registers
  // ---------------------------------------------------------------------------

  task_entry_t current_q;
  task_entry_t waiting_q;
  logic        current_valid_q;
  logic        waiting_valid_q;
  logic [3:0]  turn_q;
  logic        offer_q;
  logic [12:0] request_length_q;
  logic        request_last_q;

  // ---------------------------------------------------------------------------
  // Next work request of the current task
  // ---------------------------------------------------------------------------

  logic [23:0] remaining;
  logic        remaining_last;
  logic [12:0] remaining_length;

  assign remaining        = current_q.length - {current_q.index, 12'd0};
  assign remaining_last   = (remaining <= 24'd4096);
  assign remaining_length = remaining_last ? remaining[12:0] : 13'd4096;

  // ---------------------------------------------------------------------------
  // Task change
  // ---------------------------------------------------------------------------

  logic        finish;
  logic        swap;
  logic        current_free;
  logic        refill_from_waiting;
  logic        refill_from_queue;
  logic        advance;
  task_entry_t current_advanced;
  logic        current_valid_next;
  logic        waiting_valid_next;

  // A task gives way after 16 work requests when another one waits, and its
  // progress goes back to the start queue with it
  assign finish       = take & request_last_q;
  assign swap         = take & !request_last_q & (turn_q == 4'd15) & waiting_valid_q;
  assign current_free = !current_valid_q | finish;
  assign advance      = take & !request_last_q & !swap;

  assign refill_from_waiting = swap | (current_free & waiting_valid_q);
  assign refill_from_queue   = current_free & !waiting_valid_q & start_pop_grant;

  assign start_pop = start_ready & !waiting_valid_q;

  always_comb begin
    current_advanced         = current_q;
    current_advanced.address = current_q.address + 64'd4096;
    current_advanced.index   = current_q.index + 12'd1;
  end

  assign requeue       = swap;
  assign requeue_entry = current_advanced;

  assign current_valid_next = refill_from_waiting | refill_from_queue | (current_valid_q & !finish);
  assign waiting_valid_next = (waiting_valid_q & !refill_from_waiting) | (start_pop_grant & !refill_from_queue);
  assign holding_next       = waiting_valid_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid_q <= 1'b0;
      waiting_valid_q <= 1'b0;
      turn_q          <= 4'd0;
    end else begin
      current_valid_q <= current_valid_next;
      waiting_valid_q <= waiting_valid_next;
      if (refill_from_waiting || refill_from_queue) begin
        turn_q <= 4'd0;
      end else if (advance && turn_q != 4'd15) begin
        turn_q <= turn_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_from_waiting) begin
      current_q <= waiting_q;
    end else if (refill_from_queue) begin
      current_q <= start_head;
    end else if (advance) begin
      current_q <= current_advanced;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pop_grant && !refill_from_queue) begin
      waiting_q <= start_head;
    end
  end

  // ---------------------------------------------------------------------------
  // Offer: one work request every two cycles at most
  // ---------------------------------------------------------------------------

  logic offer_load;

  assign offer_load = !offer_q & current_valid_q;
  assign offer_next = take ? 1'b0 : (offer_q | current_valid_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_q <= 1'b0;
    end else begin
      offer_q <= offer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      request_length_q <= remaining_length;
      request_last_q   <= remaining_last;
    end
  end

  assign offer = offer_q;

  // Work request fields; the arbiter places them in the descriptor
  assign request = {
    epoch,
    current_q.slot,
    current_q.index,
    current_q.session,
    request_last_q,
    current_q.write,
    request_length_q,
    current_q.handle,
    current_q.stag,
    current_q.address
  };

  assign wake = current_valid_next | waiting_valid_next | offer_next;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  take_only_offered: assert property (@(posedge clk) disable iff (!reset_n)
    take |-> offer_q);

  grant_only_asked: assert property (@(posedge clk) disable iff (!reset_n)
    start_pop_grant |-> start_pop);

endmodule
