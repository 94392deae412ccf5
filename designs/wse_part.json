{
  "top": "wse_part",
  "files": [
    "rtl/wse_align.v",
    "rtl/wse_brick.v",
    "rtl/wse_brick_chain.v",
    "rtl/wse_clock_gate.v",
    "rtl/wse_encode.v",
    "rtl/wse_encode_exp.v",
    "rtl/wse_encode_shift.v",
    "rtl/wse_lane.v",
    "rtl/wse_lane_booth.v",
    "rtl/wse_lane_csa.v",
    "rtl/wse_lane_mult.v",
    "rtl/wse_part.v",
    "rtl/wse_part_in.v",
    "rtl/wse_part_queue.v",
    "rtl/wse_part_shift.v",
    "rtl/wse_sram_256x128.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wse_part_tb",
    "files": [
      "tb/wse_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/part"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+case=walk +seed=1",
      "+case=deep +seed=2 +stall_token=960",
      "+case=ring +seed=3",
      "+case=full +seed=4 +gap_pct=40 +credit_delay_max=40",
      "+case=digits +seed=6",
      "+case=signs +seed=7 +gap_pct=0 +credit_delay_max=0",
      "+test=errors +case=full +seed=5",
      "+test=paused +case=ring +seed=9",
      "+case=flat +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wse_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wse_part.mk",
    "sdc": [
      "constraints/wse_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
