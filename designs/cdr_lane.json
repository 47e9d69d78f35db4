{
  "top": "cdr_lane",
  "files": [
    "rtl/cdr_lane.v",
    "rtl/cdr_lane_regs.v",
    "rtl/cdr_checker.v",
    "rtl/cdr_capture.v",
    "rtl/cdr_error_log.v",
    "rtl/cdr_pattern_mem.v",
    "rtl/lane_datapath.v",
    "rtl/lane_interpolator.v",
    "rtl/lane_ffe.v",
    "rtl/lane_dfe.v",
    "rtl/lane_timing_detector.v",
    "rtl/lane_loop_filter.v",
    "rtl/lane_acquisition.v",
    "rtl/lane_signal_detector.v",
    "rtl/lane_adaptation.v",
    "rtl/lane_adapt_tap.v",
    "rtl/sram_256x64.v",
    "rtl/sram_128x64.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "turaco_cdr_tb",
    "files": [
      "rtl/turaco_cdr.v",
      "rtl/top_registers.v",
      "rtl/error_counters.v",
      "rtl/rs_histogram.v",
      "rtl/reg_crossing_port.v",
      "rtl/reg_crossing_core.v",
      "rtl/cfg_bus_control.v",
      "rtl/cfg_bus_stage.v",
      "rtl/reset_sync.v",
      "rtl/sync_bit.v",
      "tb/turaco_cdr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=dead +also=acquire,amplitude,search_disturb",
      "+test=trigger +also=histogram_clear",
      "+test=loop",
      "+test=jitter +also=short_loss,searched_jitter",
      "+test=capture",
      "+test=pattern",
      "+test=log",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2",
      "+test=model +cases=prbs13_fast,prbs13_lock,prbs31_adapt,prbs31_locked,user_pattern,plain_loss,search_loss,measure_loss,user_inner"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lane.py",
  "macros": [
    {
      "name": "fakeram_256x64"
    },
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cdr_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
