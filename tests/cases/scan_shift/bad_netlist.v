// ===========================================================================
// bad_netlist.v -- two-flop chains, chain 3 broken and chain 5 inverted
// ===========================================================================

module ferret_iser (
  input          core_clk, ctrl_clk, core_rst_n, ctrl_rst_n, scan_en, test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input          rx_tvalid, rx_tlast, wr_tready, tc_tvalid, rs_tready, cq_tready, cs_tvalid,
  input  [255:0] rx_tdata,
  input  [31:0]  rx_tkeep,
  input  [7:0]   rx_tuser,
  input  [63:0]  tc_tdata,
  input  [127:0] cs_tdata,
  output         rx_tready, wr_tvalid, tc_tready, rs_tvalid, rs_tlast, cq_tvalid, cs_tready,
  output [255:0] wr_tdata, rs_tdata, cq_tdata,
  output [31:0]  rs_tkeep,
  output [39:0]  rs_tuser,
  input          axil_awvalid, axil_wvalid, axil_bready, axil_arvalid, axil_rready,
  input  [11:0]  axil_awaddr, axil_araddr,
  input  [31:0]  axil_wdata,
  input  [3:0]   axil_wstrb,
  output         axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid,
  output [1:0]   axil_bresp, axil_rresp,
  output [31:0]  axil_rdata
);

  wire [15:0] first;
  wire [15:0] second;
  wire        chain5_inverted;

  SDFHx1_ASAP7_75t_R c0_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first[0]));
  SDFHx1_ASAP7_75t_R c0_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[0]), .QN(second[0]));
  SDFHx1_ASAP7_75t_R c1_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
  SDFHx1_ASAP7_75t_R c1_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[1]), .QN(second[1]));
  SDFHx1_ASAP7_75t_R c2_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(first[2]));
  SDFHx1_ASAP7_75t_R c2_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[2]), .QN(second[2]));
  SDFHx1_ASAP7_75t_R c3_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(first[3]));
  SDFHx1_ASAP7_75t_R c3_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(second[3]));
  SDFHx1_ASAP7_75t_R c4_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(first[4]));
  SDFHx1_ASAP7_75t_R c4_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[4]), .QN(second[4]));
  SDFHx1_ASAP7_75t_R c5_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(first[5]));
  SDFHx1_ASAP7_75t_R c5_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[5]), .QN(second[5]));
  SDFHx1_ASAP7_75t_R c6_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(first[6]));
  SDFHx1_ASAP7_75t_R c6_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[6]), .QN(second[6]));
  SDFHx1_ASAP7_75t_R c7_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(first[7]));
  SDFHx1_ASAP7_75t_R c7_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[7]), .QN(second[7]));
  SDFHx1_ASAP7_75t_R c8_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(first[8]));
  SDFHx1_ASAP7_75t_R c8_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[8]), .QN(second[8]));
  SDFHx1_ASAP7_75t_R c9_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(first[9]));
  SDFHx1_ASAP7_75t_R c9_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[9]), .QN(second[9]));
  SDFHx1_ASAP7_75t_R c10_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(first[10]));
  SDFHx1_ASAP7_75t_R c10_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[10]), .QN(second[10]));
  SDFHx1_ASAP7_75t_R c11_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(first[11]));
  SDFHx1_ASAP7_75t_R c11_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[11]), .QN(second[11]));
  SDFHx1_ASAP7_75t_R c12_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(first[12]));
  SDFHx1_ASAP7_75t_R c12_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[12]), .QN(second[12]));
  SDFHx1_ASAP7_75t_R c13_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(first[13]));
  SDFHx1_ASAP7_75t_R c13_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[13]), .QN(second[13]));
  SDFHx1_ASAP7_75t_R c14_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(first[14]));
  SDFHx1_ASAP7_75t_R c14_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[14]), .QN(second[14]));
  SDFHx1_ASAP7_75t_R c15_f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(first[15]));
  SDFHx1_ASAP7_75t_R c15_f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[15]), .QN(second[15]));

  // Chain 5 leaves through an inverter that its record does not count
  INVx1_ASAP7_75t_R chain5_inverter (.A(second[5]), .Y(chain5_inverted));
  assign scan_out = {second[15:6], chain5_inverted, second[4:0]};

  assign {rx_tready, wr_tvalid, tc_tready, rs_tvalid, rs_tlast, cq_tvalid, cs_tready} = '0;
  assign {wr_tdata, rs_tdata, cq_tdata, rs_tkeep, rs_tuser} = '0;
  assign {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} = '0;
  assign {axil_bresp, axil_rresp, axil_rdata} = '0;

endmodule
