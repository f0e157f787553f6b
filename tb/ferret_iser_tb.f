// ============================================================================
// ferret_iser_tb.f -- FERRET-ISER testbench file list, from the project root
// ============================================================================
tb/iser_ref_model.sv
tb/iser_bench_pkg.sv
tb/iser_runs_pkg.sv
rtl/ferret_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/task_bank.sv
rtl/queue_memory.sv
rtl/session_memory.sv
rtl/slot_finder.sv
rtl/clock_control.sv
rtl/rx_parser.sv
rtl/seq_window.sv
rtl/task_manager.sv
rtl/segmenter.sv
rtl/wr_arbiter.sv
rtl/response_builder.sv
rtl/command_queue.sv
rtl/control_regs.sv
rtl/ferret_iser.sv
models/fakeram_256x64.sv
models/fakeregfile_64x64.sv
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
tb/ferret_iser_tb.sv
