// =============================================================================
// task_bank.sv -- task context bank, 256 x 192
// =============================================================================

module task_bank (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [191:0] write_data,
  output logic [191:0] read_data
);

  logic ram_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (ram_clk)
  );

  for (genvar i = 0; i < 3; i++) begin : gen_ram
    fakeram_256x64 u_ram (
      .clk     (ram_clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data[64*i +: 64]),
      .rd_out  (read_data[64*i +: 64])
    );
  end

endmodule
