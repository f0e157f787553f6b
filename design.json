{
  "top": "ferret_iser",
  "files": [
    "rtl/ferret_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/task_bank.sv",
    "rtl/queue_memory.sv",
    "rtl/session_memory.sv",
    "rtl/slot_finder.sv",
    "rtl/clock_control.sv",
    "rtl/rx_parser.sv",
    "rtl/seq_window.sv",
    "rtl/task_manager.sv",
    "rtl/segmenter.sv",
    "rtl/wr_arbiter.sv",
    "rtl/response_builder.sv",
    "rtl/command_queue.sv",
    "rtl/control_regs.sv",
    "rtl/ferret_iser.sv"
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
      "tb/iser_ref_model.sv",
      "tb/iser_bench_pkg.sv",
      "tb/iser_runs_pkg.sv",
      "models/fakeram_256x64.sv",
      "models/fakeregfile_64x64.sv",
      "tb/ferret_iser_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_full",
      "+test=workload_quarter",
      "+test=workload_idle",
      "+test=throughput",
      "+test=window",
      "+test=resets",
      "+test=errors",
      "+test=late_cp",
      "+test=slots",
      "+test=pipeline",
      "+test=pipe_window_back_to_back",
      "+test=pipe_last_response_then_command"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iser_ref_model.sv",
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
