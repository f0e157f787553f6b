`timescale 1ns/1ps
// ============================================================================
// ferret_iser_tb.sv -- FERRET-ISER self-checking top-level testbench
// ============================================================================

module ferret_iser_tb;

  import iser_runs_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic   core_clk;
  logic   ctrl_clk;
  longint edge_count;
  real    period_ns;

  // One process makes both clocks, so their rising edges coincide
  initial begin : clocks
    real half_low;
    real half_high;
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    edge_count = 0;
    period_ns = 1.06667;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high = period_ns / 2.0;
    half_low = period_ns - half_high;
    #(half_low);
    forever begin
      edge_count = edge_count + 1;
      core_clk = 1'b1;
      ctrl_clk = edge_count[0];
      #(half_high);
      core_clk = 1'b0;
      #(half_low);
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         core_rst_n;
  logic         ctrl_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         rx_tvalid;
  wire          rx_tready;
  logic [255:0] rx_tdata;
  logic [31:0]  rx_tkeep;
  logic         rx_tlast;
  logic [7:0]   rx_tuser;
  wire          wr_tvalid;
  logic         wr_tready;
  wire  [255:0] wr_tdata;
  logic         tc_tvalid;
  wire          tc_tready;
  logic [63:0]  tc_tdata;
  wire          rs_tvalid;
  logic         rs_tready;
  wire  [255:0] rs_tdata;
  wire  [31:0]  rs_tkeep;
  wire          rs_tlast;
  wire  [39:0]  rs_tuser;
  wire          cq_tvalid;
  logic         cq_tready;
  wire  [255:0] cq_tdata;
  logic         cs_tvalid;
  wire          cs_tready;
  logic [127:0] cs_tdata;

  logic         axil_awvalid;
  wire          axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  wire          axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  wire          axil_bvalid;
  logic         axil_bready;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid;
  wire          axil_arready;
  logic [11:0]  axil_araddr;
  wire          axil_rvalid;
  logic         axil_rready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;

  ferret_iser dut (
    .core_clk     (core_clk),
    .ctrl_clk     (ctrl_clk),
    .core_rst_n   (core_rst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tlast     (rx_tlast),
    .rx_tuser     (rx_tuser),
    .wr_tvalid    (wr_tvalid),
    .wr_tready    (wr_tready),
    .wr_tdata     (wr_tdata),
    .tc_tvalid    (tc_tvalid),
    .tc_tready    (tc_tready),
    .tc_tdata     (tc_tdata),
    .rs_tvalid    (rs_tvalid),
    .rs_tready    (rs_tready),
    .rs_tdata     (rs_tdata),
    .rs_tkeep     (rs_tkeep),
    .rs_tlast     (rs_tlast),
    .rs_tuser     (rs_tuser),
    .cq_tvalid    (cq_tvalid),
    .cq_tready    (cq_tready),
    .cq_tdata     (cq_tdata),
    .cs_tvalid    (cs_tvalid),
    .cs_tready    (cs_tready),
    .cs_tdata     (cs_tdata),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  // --------------------------------------------------------------------------
  // Bench
  // --------------------------------------------------------------------------

  iser_runs bench;

  // Outputs are sampled on the falling edge, where they have settled, and
  // used at the next rising edge. This keeps the bench free of races with
  // zero-delay cell models. A clock edge at time 0, from a random start
  // value, can come before the bench object exists.
  always @(negedge core_clk) begin
    if (bench != null) begin
      bench.s_rx_tready = rx_tready;
      bench.s_wr_tvalid = wr_tvalid;
      bench.s_wr_tdata  = wr_tdata;
      bench.s_tc_tready = tc_tready;
      bench.s_rs_tvalid = rs_tvalid;
      bench.s_rs_tdata  = rs_tdata;
      bench.s_rs_tkeep  = rs_tkeep;
      bench.s_rs_tlast  = rs_tlast;
      bench.s_rs_tuser  = rs_tuser;
      bench.s_cq_tvalid = cq_tvalid;
      bench.s_cq_tdata  = cq_tdata;
      bench.s_cs_tready = cs_tready;
      bench.s_awready   = axil_awready;
      bench.s_wready    = axil_wready;
      bench.s_bvalid    = axil_bvalid;
      bench.s_bresp     = axil_bresp;
      bench.s_arready   = axil_arready;
      bench.s_rvalid    = axil_rvalid;
      bench.s_rdata     = axil_rdata;
      bench.s_rresp     = axil_rresp;
      -> bench.core_tick;
    end
  end

  always @(posedge core_clk) begin
    if (bench != null) begin
      bench.edge_step(edge_count);
      core_rst_n   <= bench.core_rst_n;
      ctrl_rst_n   <= bench.ctrl_rst_n;
      rx_tvalid    <= bench.rx_tvalid;
      rx_tdata     <= bench.rx_tdata;
      rx_tkeep     <= bench.rx_tkeep;
      rx_tlast     <= bench.rx_tlast;
      rx_tuser     <= bench.rx_tuser;
      wr_tready    <= bench.wr_tready;
      tc_tvalid    <= bench.tc_tvalid;
      tc_tdata     <= bench.tc_tdata;
      rs_tready    <= bench.rs_tready;
      cq_tready    <= bench.cq_tready;
      cs_tvalid    <= bench.cs_tvalid;
      cs_tdata     <= bench.cs_tdata;
      axil_awvalid <= bench.axil_awvalid;
      axil_awaddr  <= bench.axil_awaddr;
      axil_wvalid  <= bench.axil_wvalid;
      axil_wdata   <= bench.axil_wdata;
      axil_wstrb   <= bench.axil_wstrb;
      axil_bready  <= bench.axil_bready;
      axil_arvalid <= bench.axil_arvalid;
      axil_araddr  <= bench.axil_araddr;
      axil_rready  <= bench.axil_rready;
    end
  end

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // Every input is defined from time 0 and both resets are held for the
  // minimum length, whatever the start state of the design
  initial begin : main
    string test_name;
    bench = new();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
    rx_tuser = '0;
    wr_tready = 1'b0;
    tc_tvalid = 1'b0;
    tc_tdata = '0;
    rs_tready = 1'b0;
    cq_tready = 1'b0;
    cs_tvalid = 1'b0;
    cs_tdata = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload_full";
    bench.run(test_name);
  end

endmodule
