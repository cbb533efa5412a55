{
  "top": "tr_top",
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
    "rtl/tr_reader.sv",
    "rtl/reset_sync.sv",
    "rtl/axi_slave.sv",
    "rtl/cfg_core_link.sv",
    "rtl/table_ctrl.sv",
    "rtl/status_regs.sv",
    "rtl/bm_stage.sv",
    "rtl/passthrough.sv",
    "rtl/tr_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.68965,
      "target_ns": 0.68965
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.3793,
      "target_ns": 1.3793
    },
    {
      "port": "clk_buf",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_buf_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tr_top_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/link_monitor.sv",
      "tb/stream_agent.sv",
      "tb/tr_top_tb.sv"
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
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_buf",
      "+test=axi",
      "+test=replay",
      "+test=cases +group=1",
      "+test=cases +group=2",
      "+test=cases +group=3",
      "+test=replay_count +watchdog=80000",
      "+test=count_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tr_model.py",
  "macros": [
    "fakeram7_128x64",
    "tr_reader"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tr_top_func.sdc"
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
