// =============================================================================
// session_memory.sv -- session state table, 64 x 128, two ports
// =============================================================================

module session_memory (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data
);

  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  for (genvar i = 0; i < 2; i++) begin : gen_regfile
    fakeregfile_64x64 u_regfile (
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data[64*i +: 64]),
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*i +: 64]),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
