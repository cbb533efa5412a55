{
  "top": "tr_reader",
  "files": [
    "rtl/tr_pkg.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/tr_window.sv",
    "rtl/interp_rom.sv",
    "rtl/filter_sum.sv",
    "rtl/interp_lane.sv",
    "rtl/equalizer_history.sv",
    "rtl/equalizer_lane.sv",
    "rtl/detector.sv",
    "rtl/timing_error.sv",
    "rtl/loop_filter.sv",
    "rtl/nco.sv",
    "rtl/param_regs.sv",
    "rtl/replay_writer.sv",
    "rtl/replay_ctrl.sv",
    "rtl/replay_reader.sv",
    "rtl/replay_buffer.sv",
    "rtl/link_fifo.sv",
    "rtl/link_packer.sv",
    "rtl/tr_reader.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.68965,
      "target_ns": 0.68965
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tr_reader_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/link_monitor.sv",
      "tb/stream_agent.sv",
      "tb/tr_reader_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=offset",
      "+test=stall",
      "+test=replay",
      "+test=params",
      "+test=reset",
      "+test=cases +group=1",
      "+test=cases +group=2",
      "+test=cases +group=3",
      "+test=cases +group=4",
      "+test=cases +group=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tr_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tr_reader_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
