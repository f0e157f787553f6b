// =============================================================================
// slot_finder.sv -- two-stage lowest-set-bit search over 512 slots
// =============================================================================

module slot_finder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [511:0] candidates,
  output logic         found,
  output logic [8:0]   slot
);

  function automatic logic [5:0] first_set(input logic [63:0] bits);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (bits[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  // Stage 1: group summaries
  logic [7:0]      group_any_q;
  logic [5:0]      group_first_q [8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_any_q <= 8'd0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        group_any_q[g] <= |candidates[64*g +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      group_first_q[g] <= first_set(candidates[64*g +: 64]);
    end
  end

  // Stage 2: lowest group
  logic [2:0] group_pick;

  always_comb begin
    group_pick = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any_q[g]) begin
        group_pick = 3'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      found <= 1'b0;
    end else begin
      found <= |group_any_q;
    end
  end

  always_ff @(posedge clk) begin
    slot <= {group_pick, group_first_q[group_pick]};
  end

endmodule
