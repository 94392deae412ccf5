{
  "top": "wse_top",
  "files": [
    "rtl/wse_align.v",
    "rtl/wse_axi_slice.v",
    "rtl/wse_brick.v",
    "rtl/wse_brick_chain.v",
    "rtl/wse_clock_gate.v",
    "rtl/wse_ctrl.v",
    "rtl/wse_ctrl_status.v",
    "rtl/wse_dispatch.v",
    "rtl/wse_encode.v",
    "rtl/wse_encode_exp.v",
    "rtl/wse_encode_shift.v",
    "rtl/wse_lane.v",
    "rtl/wse_lane_booth.v",
    "rtl/wse_lane_csa.v",
    "rtl/wse_lane_mult.v",
    "rtl/wse_pack.v",
    "rtl/wse_pack_queue.v",
    "rtl/wse_part.v",
    "rtl/wse_part_in.v",
    "rtl/wse_part_queue.v",
    "rtl/wse_part_shift.v",
    "rtl/wse_rate.v",
    "rtl/wse_rd_fifo.v",
    "rtl/wse_rd_mgr.v",
    "rtl/wse_rd_snoop.v",
    "rtl/wse_rd_stream.v",
    "rtl/wse_rd_walk.v",
    "rtl/wse_reset_sync.v",
    "rtl/wse_rtn_buf.v",
    "rtl/wse_sram_256x128.v",
    "rtl/wse_sram_256x256.v",
    "rtl/wse_sram_64x256.v",
    "rtl/wse_sync.v",
    "rtl/wse_top.v",
    "rtl/wse_unpack.v",
    "rtl/wse_wcb.v",
    "rtl/wse_wr_mgr.v"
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
    "data": [
      "tests/cases/coefs_2x2",
      "tests/cases/errors",
      "tests/cases/lane_carry",
      "tests/cases/late_tile",
      "tests/cases/prev_slot",
      "tests/cases/rate_burst",
      "tests/cases/rd_tables",
      "tests/cases/tiles_1x1",
      "tests/cases/tiles_1x2",
      "tests/cases/tiles_3x3",
      "tests/cases/width16",
      "tests/cases/workload",
      "tests/cases/wr_error"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tiles_1x1",
      "+test=tiles_1x2",
      "+test=tiles_3x3",
      "+test=width16",
      "+test=errors",
      "+test=wr_error",
      "+test=reset_clk,reset_short",
      "+test=reset_apb,handshake",
      "+test=status,first_plane",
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
