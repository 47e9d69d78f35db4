{
  "top": "turaco_cdr",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "turaco_cdr_tb",
    "files": ["tb/turaco_cdr_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 20,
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
    {"name": "fakeram_256x64"},
    {"name": "fakeram7_128x64", "model": "tb/models/fakeram7_128x64.v"},
    {"name": "cdr_lane"}
  ],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/turaco_cdr.sdc"]},
  "goal": {"figure": "bench_lane_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/plan.rst", "doc/interface.rst"]}
}
