{
  "top": "wse_top",
  "files": [
    "build/revb/rtl/wse_align.v",
    "build/revb/rtl/wse_axi_slice.v",
    "build/revb/rtl/wse_brick.v",
    "build/revb/rtl/wse_brick_chain.v",
    "build/revb/rtl/wse_clock_gate.v",
    "build/revb/rtl/wse_ctrl.v",
    "build/revb/rtl/wse_ctrl_status.v",
    "build/revb/rtl/wse_dispatch.v",
    "build/revb/rtl/wse_encode.v",
    "build/revb/rtl/wse_encode_exp.v",
    "build/revb/rtl/wse_encode_shift.v",
    "build/revb/rtl/wse_lane.v",
    "build/revb/rtl/wse_lane_booth.v",
    "build/revb/rtl/wse_lane_csa.v",
    "build/revb/rtl/wse_lane_mult.v",
    "build/revb/rtl/wse_pack.v",
    "build/revb/rtl/wse_pack_queue.v",
    "build/revb/rtl/wse_part.v",
    "build/revb/rtl/wse_part_in.v",
    "build/revb/rtl/wse_part_queue.v",
    "build/revb/rtl/wse_part_shift.v",
    "build/revb/rtl/wse_rate.v",
    "build/revb/rtl/wse_rd_fifo.v",
    "build/revb/rtl/wse_rd_mgr.v",
    "build/revb/rtl/wse_rd_snoop.v",
    "build/revb/rtl/wse_rd_stream.v",
    "build/revb/rtl/wse_rd_walk.v",
    "build/revb/rtl/wse_reset_sync.v",
    "build/revb/rtl/wse_rtn_buf.v",
    "build/revb/rtl/wse_sram_256x128.v",
    "build/revb/rtl/wse_sram_256x256.v",
    "build/revb/rtl/wse_sram_64x256.v",
    "build/revb/rtl/wse_sync.v",
    "build/revb/rtl/wse_top.v",
    "build/revb/rtl/wse_unpack.v",
    "build/revb/rtl/wse_wcb.v",
    "build/revb/rtl/wse_wr_mgr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wse_tb",
    "files": [
      "tb/wse_tb_pkg.sv",
      "tb/wse_axi_mem.sv",
      "tb/wse_apb_host.sv",
      "tb/wse_tb.sv"
    ],
    "inc": [],
    "defines": [
      "REVISION_B"
    ],
    "data": [
      "tests/cases/revb/coefs_2x2",
      "tests/cases/revb/deep",
      "tests/cases/revb/errors",
      "tests/cases/revb/floor",
      "tests/cases/revb/group",
      "tests/cases/revb/lane_carry",
      "tests/cases/revb/late_tile",
      "tests/cases/revb/one_plane",
      "tests/cases/revb/prev_slot",
      "tests/cases/revb/rate_burst",
      "tests/cases/revb/rd_tables",
      "tests/cases/revb/tiles_1x1",
      "tests/cases/revb/tiles_1x2",
      "tests/cases/revb/tiles_3x3",
      "tests/cases/revb/width16",
      "tests/cases/revb/workload",
      "tests/cases/revb/wr_error"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tiles_1x1,floor",
      "+test=tiles_1x2,deep",
      "+test=tiles_3x3",
      "+test=width16",
      "+test=errors",
      "+test=wr_error",
      "+test=reset_clk,reset_short",
      "+test=reset_apb,handshake",
      "+test=status,starve,first_plane",
      "+test=stalls +seed=7",
      "+test=decerr"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wse_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x128",
    "wse_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wse_top.mk",
    "sdc": [
      "constraints/wse_top_func.sdc"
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
