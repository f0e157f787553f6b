{
  "top": "ferret_iser",
  "files": [
    "build/reset/src/rtl/ferret_pkg.sv",
    "build/reset/src/rtl/clock_gate.sv",
    "build/reset/src/rtl/reset_sync.sv",
    "build/reset/src/rtl/task_bank.sv",
    "build/reset/src/rtl/queue_memory.sv",
    "build/reset/src/rtl/session_memory.sv",
    "build/reset/src/rtl/slot_finder.sv",
    "build/reset/src/rtl/clock_control.sv",
    "build/reset/src/rtl/rx_parser.sv",
    "build/reset/src/rtl/seq_window.sv",
    "build/reset/src/rtl/task_manager.sv",
    "build/reset/src/rtl/segmenter.sv",
    "build/reset/src/rtl/wr_arbiter.sv",
    "build/reset/src/rtl/response_builder.sv",
    "build/reset/src/rtl/command_queue.sv",
    "build/reset/src/rtl/control_regs.sv",
    "build/reset/src/rtl/ferret_iser.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.13333,
      "target_ns": 2.13333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ferret_iser_tb",
    "files": [
      "build/reset/src/tb/iser_ref_model.sv",
      "build/reset/src/tb/iser_bench_pkg.sv",
      "build/reset/src/tb/iser_runs_pkg.sv",
      "build/reset/src/models/fakeram_256x64.sv",
      "build/reset/src/models/fakeregfile_64x64.sv",
      "build/reset/src/tb/ferret_iser_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_full",
      "+test=workload_quarter,workload_idle",
      "+test=throughput",
      "+test=window,slots",
      "+test=resets,pipe_last_response_then_command",
      "+test=errors,late_cp",
      "+test=pipeline,pipe_window_back_to_back",
      "+test=counter_clear_read,reset_control_op_window",
      "+test=counter_clear_after_reset,reset_epoch_after_control",
      "+test=counter_clear_idle,reset_outputs_on_clock",
      "+test=counter_clear_core_reset,reset_counters_masked_beat",
      "+test=counter_clear_twice,reset_readback_dropped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/reset/src/tb/iser_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/floorplan.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
