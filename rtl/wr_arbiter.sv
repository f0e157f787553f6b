// =============================================================================
// wr_arbiter.sv -- merges segmenter work requests onto wr_
// =============================================================================

module wr_arbiter #(
  parameter int SEGMENTERS = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic [SEGMENTERS-1:0] offer,
  input  logic [205:0]          request [SEGMENTERS],
  output logic [SEGMENTERS-1:0] take,

  input  logic                  wr_tready,
  output logic                  wr_tvalid_q,
  output logic [255:0]          wr_tdata,

  output logic                  event_now,
  output logic                  event_last,
  output logic                  event_next,
  output logic                  wake
);

  localparam int POINTER_WIDTH = (SEGMENTERS > 1) ? $clog2(SEGMENTERS) : 1;

  logic [POINTER_WIDTH-1:0] last_q;
  logic [POINTER_WIDTH-1:0] pick;
  logic                     pick_valid;
  logic                     skid_valid_q;
  logic [205:0]             skid_data_q;
  logic [205:0]             wr_data_q;
  logic                     out_load;
  logic                     accept;
  logic                     out_valid_next;
  logic                     skid_valid_next;

  // Round robin, starting after the segmenter taken last
  always_comb begin
    pick       = last_q;
    pick_valid = 1'b0;
    for (int step = SEGMENTERS; step >= 1; step--) begin
      logic [POINTER_WIDTH-1:0] candidate;
      candidate = POINTER_WIDTH'((int'(last_q) + step) % SEGMENTERS);
      if (offer[candidate]) begin
        pick       = candidate;
        pick_valid = 1'b1;
      end
    end
  end

  // The segmenters see only the skid register, not wr_tready, so their take
  // comes straight from flops
  assign accept   = !skid_valid_q & pick_valid;
  assign out_load = !wr_tvalid_q | wr_tready;

  always_comb begin
    take       = '0;
    take[pick] = accept;
  end

  assign out_valid_next  = out_load ? (skid_valid_q | accept) : wr_tvalid_q;
  assign skid_valid_next = out_load ? 1'b0 : (skid_valid_q | accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_tvalid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      last_q       <= '0;
    end else begin
      wr_tvalid_q  <= out_valid_next;
      skid_valid_q <= skid_valid_next;
      if (accept) begin
        last_q <= pick;
      end
    end
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (out_load && skid_valid_q) begin
      wr_data_q <= skid_data_q;
    end else if (out_load && accept) begin
      wr_data_q <= request[pick];
    end
  end

  always_ff @(posedge clk) begin
    if (!out_load && accept) begin
      skid_data_q <= request[pick];
    end
  end

  // Descriptor: the offset and the identifier repeat fields of the request
  logic [63:0] field_address;
  logic [31:0] field_stag;
  logic [63:0] field_handle;
  logic [12:0] field_length;
  logic        field_write;
  logic        field_last;
  logic [5:0]  field_session;
  logic [11:0] field_index;
  logic [8:0]  field_slot;
  logic [3:0]  field_epoch;

  assign {field_epoch, field_slot, field_index, field_session, field_last, field_write,
          field_length, field_handle, field_stag, field_address} = wr_data_q;

  assign wr_tdata = {
    19'd0,
    6'd0, field_epoch, field_slot, field_last, field_index,
    field_session,
    field_last,
    field_write,
    field_length,
    field_index, 12'd0,
    field_handle,
    field_stag,
    field_address
  };

  assign event_next = wr_tvalid_q & wr_tready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_now  <= 1'b0;
      event_last <= 1'b0;
    end else begin
      event_now  <= event_next;
      event_last <= event_now;
    end
  end

  // Wake terms are kept free of wr_tready
  assign wake = wr_tvalid_q | skid_valid_q | accept | event_now;

endmodule
