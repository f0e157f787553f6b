`timescale 1ns/1ps
// ===========================================================================
// scan_shift_tb.sv -- shift through every scan chain of a netlist
// ===========================================================================

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 5.0;
  localparam int  MAX_REPORTS = 20;

  // --------------------------------------------------------------------------
  // Shift clock on both clock ports, shift mode held
  // --------------------------------------------------------------------------

  logic        scan_clock;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  initial begin
    scan_clock = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      scan_clock = ~scan_clock;
    end
  end

  ferret_iser dut (
    .core_clk     (scan_clock),
    .ctrl_clk     (scan_clock),
    .core_rst_n   (1'b1),
    .ctrl_rst_n   (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_tvalid    (1'b0),
    .rx_tready    (),
    .rx_tdata     ('0),
    .rx_tkeep     ('0),
    .rx_tlast     (1'b0),
    .rx_tuser     ('0),
    .wr_tvalid    (),
    .wr_tready    (1'b0),
    .wr_tdata     (),
    .tc_tvalid    (1'b0),
    .tc_tready    (),
    .tc_tdata     ('0),
    .rs_tvalid    (),
    .rs_tready    (1'b0),
    .rs_tdata     (),
    .rs_tkeep     (),
    .rs_tlast     (),
    .rs_tuser     (),
    .cq_tvalid    (),
    .cq_tready    (1'b0),
    .cq_tdata     (),
    .cs_tvalid    (1'b0),
    .cs_tready    (),
    .cs_tdata     ('0),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_awaddr  ('0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_wdata   ('0),
    .axil_wstrb   ('0),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_bresp   (),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_araddr  ('0),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .axil_rdata   (),
    .axil_rresp   ()
  );

  wire [FLOPS-1:0] flop_qn;

  scan_probes probes (.qn(flop_qn));

  // --------------------------------------------------------------------------
  // Shifting and checking
  // --------------------------------------------------------------------------

  bit sent [CHAINS][$];
  int shifts;
  int output_errors [CHAINS];
  int flop_errors [CHAINS];
  int first_error [CHAINS];
  int reports;

  // scan_out shows the bit that entered LENGTH shifts before, inverted when
  // the chain's parity is 1
  task automatic shift(input bit [15:0] bits);
    bit expected;
    scan_in = bits;
    @(posedge scan_clock);
    for (int c = 0; c < CHAINS; c++)
      sent[c].push_back(bits[c]);
    shifts++;
    @(negedge scan_clock);
    for (int c = 0; c < CHAINS; c++) begin
      if (shifts < CHAIN_LENGTH[c])
        continue;
      expected = sent[c][shifts - CHAIN_LENGTH[c]] ^ CHAIN_PARITY[c];
      if (scan_out[c] !== expected) begin
        if (output_errors[c] == 0)
          first_error[c] = shifts;
        output_errors[c]++;
      end
    end
  endtask

  // The flop at POSITION holds the bit shifted in POSITION shifts ago; its
  // QN shows it inverted unless the flop's parity is 1
  task automatic check_flops(string phase);
    bit expected_qn;
    int c;
    int p;
    for (int i = 0; i < FLOPS; i++) begin
      c = FLOP_CHAIN[i];
      p = FLOP_POSITION[i];
      expected_qn = ~(sent[c][shifts - 1 - p] ^ FLOP_PARITY[i]);
      if (flop_qn[i] !== expected_qn) begin
        flop_errors[c]++;
        if (reports < MAX_REPORTS)
          $display("FLOP %0d %0d after %s: QN %b, expected %b", c, p, phase, flop_qn[i], expected_qn);
        reports++;
      end
    end
  endtask

  task automatic flush(input bit value, string phase);
    repeat (MAX_LENGTH + 4)
      shift(value ? 16'hFFFF : 16'h0000);
    check_flops(phase);
  endtask

  // Each chain gets its own sequence, so a swap of chains shows too
  task automatic pattern(string phase);
    bit [15:0] lfsr [CHAINS];
    bit [15:0] bits;
    for (int c = 0; c < CHAINS; c++)
      lfsr[c] = 16'hACE1 + 16'(c * 977);
    repeat (2 * MAX_LENGTH) begin
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = lfsr[c][0];
        lfsr[c] = {lfsr[c][0] ^ lfsr[c][2] ^ lfsr[c][3] ^ lfsr[c][5], lfsr[c][15:1]};
      end
      shift(bits);
    end
    check_flops(phase);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : run
    int failed;
    scan_in = '0;
    shifts = 0;
    reports = 0;
    for (int c = 0; c < CHAINS; c++) begin
      output_errors[c] = 0;
      flop_errors[c] = 0;
      first_error[c] = 0;
    end
    @(negedge scan_clock);

    // Zeros, ones, a pattern, and zeros again to shift the pattern out
    flush(1'b0, "zeros");
    flush(1'b1, "ones");
    pattern("pattern");
    flush(1'b0, "zeros again");

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (output_errors[c] == 0 && flop_errors[c] == 0) begin
        $display("CHAIN %0d length %0d parity %0d: shifts", c, CHAIN_LENGTH[c], CHAIN_PARITY[c]);
      end else begin
        failed++;
        $display("CHAIN %0d length %0d parity %0d: %0d wrong bits at scan_out (first after shift %0d), %0d wrong flops",
                 c, CHAIN_LENGTH[c], CHAIN_PARITY[c], output_errors[c], first_error[c], flop_errors[c]);
      end
    end
    $display("SCAN %0d of %0d chains shift, %0d shifts", CHAINS - failed, CHAINS, shifts);
    $finish;
  end

endmodule
