`timescale 1ns/1ps
// ===========================================================================
// x_after_reset_tb.sv -- control outputs known from reset release on
// ===========================================================================

module x_after_reset_tb;

  localparam int RESET_CYCLES = 20;
  localparam int WAIT_LIMIT   = 400;

  // --------------------------------------------------------------------------
  // Clocks with coincident rising edges, ctrl_clk at half the rate
  // --------------------------------------------------------------------------

  logic core_clk;
  logic ctrl_clk;
  real  period_ns;

  // The period is the design file's, so a run without it stops
  initial begin
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("XCHECK FAIL: no +period_ns");
      $finish;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  wire  [15:0]  scan_out;
  logic         rx_tvalid = 1'b0;
  wire          rx_tready;
  logic [255:0] rx_tdata = '0;
  logic [31:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic [7:0]   rx_tuser = '0;
  wire          wr_tvalid;
  wire  [255:0] wr_tdata;
  logic         tc_tvalid = 1'b0;
  wire          tc_tready;
  logic [63:0]  tc_tdata = '0;
  wire          rs_tvalid;
  wire  [255:0] rs_tdata;
  wire  [31:0]  rs_tkeep;
  wire          rs_tlast;
  wire  [39:0]  rs_tuser;
  wire          cq_tvalid;
  wire  [255:0] cq_tdata;
  logic         cs_tvalid = 1'b0;
  wire          cs_tready;
  logic [127:0] cs_tdata = '0;
  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  logic [31:0]  axil_wdata = '0;
  wire          axil_bvalid;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  logic [11:0]  axil_araddr = '0;
  wire          axil_rvalid;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;

  // Every sink is always ready
  ferret_iser dut (
    .core_clk     (core_clk),
    .ctrl_clk     (ctrl_clk),
    .core_rst_n   (core_rst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tlast     (rx_tlast),
    .rx_tuser     (rx_tuser),
    .wr_tvalid    (wr_tvalid),
    .wr_tready    (1'b1),
    .wr_tdata     (wr_tdata),
    .tc_tvalid    (tc_tvalid),
    .tc_tready    (tc_tready),
    .tc_tdata     (tc_tdata),
    .rs_tvalid    (rs_tvalid),
    .rs_tready    (1'b1),
    .rs_tdata     (rs_tdata),
    .rs_tkeep     (rs_tkeep),
    .rs_tlast     (rs_tlast),
    .rs_tuser     (rs_tuser),
    .cq_tvalid    (cq_tvalid),
    .cq_tready    (1'b1),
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
    .axil_wstrb   (4'hF),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  // --------------------------------------------------------------------------
  // Control outputs, checked at every falling core_clk edge after release
  // --------------------------------------------------------------------------

  localparam int CONTROLS = 16;

  wire [CONTROLS-1:0] controls = {rx_tready, wr_tvalid, tc_tready, rs_tvalid, rs_tlast, cq_tvalid, cs_tready,
                                  axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid,
                                  axil_rresp};
  string control_names [CONTROLS] = '{"rx_tready", "wr_tvalid", "tc_tready", "rs_tvalid", "rs_tlast", "cq_tvalid",
                                      "cs_tready", "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp[1]",
                                      "axil_bresp[0]", "axil_arready", "axil_rvalid", "axil_rresp[1]",
                                      "axil_rresp[0]"};

  bit      checking = 0;
  int      checked_cycles = 0;
  int      unknown_cycles = 0;
  bit      reported [CONTROLS];
  int      failures = 0;

  // Beats taken on the outputs
  bit [255:0] cq_beats [$];
  bit [255:0] wr_beats [$];
  bit [255:0] rs_beats [$];

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(controls)) begin
        unknown_cycles++;
        for (int i = 0; i < CONTROLS; i++) begin
          if ($isunknown(controls[CONTROLS - 1 - i]) && !reported[i]) begin
            reported[i] = 1;
            $display("UNKNOWN %s first at %0.3f ns", control_names[i], $realtime);
          end
        end
      end
      if (cq_tvalid === 1'b1)
        cq_beats.push_back(cq_tdata);
      if (wr_tvalid === 1'b1)
        wr_beats.push_back(wr_tdata);
      if (rs_tvalid === 1'b1)
        rs_beats.push_back(rs_tdata);
    end
  end

  task automatic stop(string reason);
    $display("XCHECK FAIL: %s at %0.3f ns", reason, $realtime);
    failures++;
  endtask

  // --------------------------------------------------------------------------
  // Control port
  // --------------------------------------------------------------------------

  task automatic axil_write(input bit [11:0] address, input bit [31:0] data);
    int waited;
    @(negedge ctrl_clk);
    axil_awaddr = address;
    axil_wdata = data;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    waited = 0;
    while (axil_awvalid || axil_wvalid) begin
      bit address_taken;
      bit data_taken;
      address_taken = axil_awvalid && axil_awready === 1'b1;
      data_taken = axil_wvalid && axil_wready === 1'b1;
      @(negedge ctrl_clk);
      if (address_taken)
        axil_awvalid = 1'b0;
      if (data_taken)
        axil_wvalid = 1'b0;
      if (++waited > WAIT_LIMIT) begin
        stop($sformatf("write to %03h not taken", address));
        return;
      end
    end
    while (axil_bvalid !== 1'b1) begin
      @(negedge ctrl_clk);
      if (++waited > WAIT_LIMIT) begin
        stop($sformatf("no write response from %03h", address));
        return;
      end
    end
    @(negedge ctrl_clk);
  endtask

  task automatic axil_read(input bit [11:0] address, output bit [31:0] data);
    int waited;
    @(negedge ctrl_clk);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    waited = 0;
    while (axil_arvalid) begin
      bit address_taken;
      address_taken = axil_arready === 1'b1;
      @(negedge ctrl_clk);
      if (address_taken)
        axil_arvalid = 1'b0;
      if (++waited > WAIT_LIMIT) begin
        stop($sformatf("read of %03h not taken", address));
        return;
      end
    end
    while (axil_rvalid !== 1'b1) begin
      @(negedge ctrl_clk);
      if (++waited > WAIT_LIMIT) begin
        stop($sformatf("no read data from %03h", address));
        return;
      end
    end
    data = axil_rdata;
    @(negedge ctrl_clk);
  endtask

  // --------------------------------------------------------------------------
  // Streams into the design
  // --------------------------------------------------------------------------

  // A SCSI Command packet; payload fields are big-endian
  task automatic send_command(input bit [31:0] cmdsn, input bit [31:0] length, input bit read);
    bit [7:0] payload [96];
    int waited;
    foreach (payload[i])
      payload[i] = 8'h00;
    payload[0] = read ? 8'h14 : 8'h10;
    {payload[16], payload[17], payload[18], payload[19]} = 32'h5A00_0001;
    {payload[20], payload[21], payload[22], payload[23], payload[24], payload[25], payload[26], payload[27]} = 64'h0000_1000_0000_0000;
    payload[28] = 8'h01;
    payload[29] = read ? 8'hC0 : 8'h80;
    {payload[44], payload[45], payload[46], payload[47]} = cmdsn ^ 32'h7700_0000;
    {payload[48], payload[49], payload[50], payload[51]} = length;
    {payload[52], payload[53], payload[54], payload[55]} = cmdsn;
    payload[60] = read ? 8'h28 : 8'h00;
    waited = 0;
    for (int beat = 0; beat < 3; beat++) begin
      @(negedge core_clk);
      rx_tvalid = 1'b1;
      for (int i = 0; i < 32; i++)
        rx_tdata[8 * i +: 8] = payload[32 * beat + i];
      rx_tkeep = beat == 2 ? 32'h0000_0FFF : 32'hFFFF_FFFF;
      rx_tlast = beat == 2;
      rx_tuser = 8'h00;
      while (rx_tready !== 1'b1) begin
        @(negedge core_clk);
        if (++waited > WAIT_LIMIT) begin
          stop("command beat not taken");
          rx_tvalid = 1'b0;
          return;
        end
      end
    end
    @(negedge core_clk);
    rx_tvalid = 1'b0;
    rx_tlast = 1'b0;
  endtask

  task automatic send_status(input bit [127:0] data);
    int waited;
    @(negedge core_clk);
    cs_tvalid = 1'b1;
    cs_tdata = data;
    waited = 0;
    while (cs_tready !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        stop("command status not taken");
        break;
      end
    end
    @(negedge core_clk);
    cs_tvalid = 1'b0;
  endtask

  task automatic send_completion(input bit [63:0] data);
    int waited;
    @(negedge core_clk);
    tc_tvalid = 1'b1;
    tc_tdata = data;
    waited = 0;
    while (tc_tready !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        stop("completion not taken");
        break;
      end
    end
    @(negedge core_clk);
    tc_tvalid = 1'b0;
  endtask

  task automatic wait_beats(ref bit [255:0] beats [$], input int count, input string name);
    int waited;
    waited = 0;
    while (beats.size() < count) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        stop($sformatf("%0d beats expected on %s, %0d seen", count, name, beats.size()));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : run
    bit [31:0] value;
    bit [255:0] descriptor;
    bit [31:0] wr_id;
    int polls;

    // Both resets from time 0
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    checking = 1;
    repeat (8) @(negedge core_clk);

    // Open session 0
    axil_read(12'h000, value);
    axil_write(12'h010, 32'd0);
    axil_write(12'h014, 32'd100);
    axil_write(12'h018, 32'd131);
    axil_write(12'h01C, 32'd7);
    axil_write(12'h020, 32'd1);
    polls = 0;
    do begin
      axil_read(12'h004, value);
      polls++;
    end while (value[8] && polls < 50 && failures == 0);

    // A no-data command answered by a final status
    send_command(32'd100, 32'd0, 1'b0);
    wait_beats(cq_beats, 1, "cq_");
    descriptor = cq_beats[0];
    send_status({64'h0, 40'h0, 8'h00, 2'b00, 1'b1, descriptor[16:8], descriptor[7:4]});
    wait_beats(rs_beats, 3, "rs_");

    // A 4 KB read: start, one work request, its completion
    send_command(32'd101, 32'd4096, 1'b1);
    wait_beats(cq_beats, 2, "cq_");
    descriptor = cq_beats[1];
    send_status({64'h0000_0000_00AB_0000, 40'h0, 8'h00, 2'b00, 1'b0, descriptor[16:8], descriptor[7:4]});
    wait_beats(wr_beats, 1, "wr_");
    wr_id = wr_beats[0][236:205];
    send_completion({31'h0, 1'b0, wr_id});
    wait_beats(rs_beats, 6, "rs_");
    wait_beats(cq_beats, 3, "cq_");

    // Counters and status
    axil_read(12'h100, value);
    axil_read(12'h110, value);
    axil_read(12'h004, value);
    repeat (64) @(negedge core_clk);

    checking = 0;
    $display("XCHECK %0d cycles checked, %0d with an unknown control output, %0d cq_, %0d wr_, %0d rs_ beats",
             checked_cycles, unknown_cycles, cq_beats.size(), wr_beats.size(), rs_beats.size());
    if (failures == 0 && unknown_cycles == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
