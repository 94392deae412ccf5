{
  "top": "wse_part",
  "files": [
    "build/revb/rtl/wse_align.v",
    "build/revb/rtl/wse_brick.v",
    "build/revb/rtl/wse_brick_chain.v",
    "build/revb/rtl/wse_clock_gate.v",
    "build/revb/rtl/wse_encode.v",
    "build/revb/rtl/wse_encode_exp.v",
    "build/revb/rtl/wse_encode_shift.v",
    "build/revb/rtl/wse_lane.v",
    "build/revb/rtl/wse_lane_booth.v",
    "build/revb/rtl/wse_lane_csa.v",
    "build/revb/rtl/wse_lane_mult.v",
    "build/revb/rtl/wse_part.v",
    "build/revb/rtl/wse_part_in.v",
    "build/revb/rtl/wse_part_queue.v",
    "build/revb/rtl/wse_part_shift.v",
    "build/revb/rtl/wse_sram_256x128.v"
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
    "defines": [
      "REVISION_B"
    ],
    "data": [
      "tests/cases/revb/part"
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
      "+case=floor +seed=8",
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
