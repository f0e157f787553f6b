// ===========================================================================
// stub_netlist.v -- a top that answers nothing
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

  assign scan_out = '0;
  assign {rx_tready, wr_tvalid, tc_tready, rs_tvalid, rs_tlast, cq_tvalid, cs_tready} = '0;
  assign {wr_tdata, rs_tdata, cq_tdata, rs_tkeep, rs_tuser} = '0;
  assign {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} = '0;
  assign {axil_bresp, axil_rresp, axil_rdata} = '0;

endmodule
