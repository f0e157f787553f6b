// =============================================================================
// reset_sync.sv -- two-flop reset synchronizer with test bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n,
  output logic port_reset_n
);

  logic first_qn;
  logic second_qn;

  // Stage one is cleared and stage two is set by the port, so the QN of
  // stage two is low from the assertion on and rises two edges after release
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN     (first_qn),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN     (second_qn),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .CLK    (clk)
  );

  // The logic takes the port reset in test mode; the port gates take the
  // synchronizer output alone, which keeps a mux off their path
  assign sync_reset_n = test_mode ? reset_n : second_qn;
  assign port_reset_n = second_qn;

endmodule
