{
  "top": "llr_tile",
  "files": [
    "rtl/llr_pkg.sv",
    "rtl/llr_clock_gate.sv",
    "rtl/llr_gated_register.sv",
    "rtl/llr_sync.sv",
    "rtl/llr_xor_tree.sv",
    "rtl/llr_crc_row.sv",
    "rtl/llr_crc.sv",
    "rtl/llr_ingress.sv",
    "rtl/llr_data_pipe.sv",
    "rtl/llr_seq_check.sv",
    "rtl/llr_credits.sv",
    "rtl/llr_export.sv",
    "rtl/llr_egress.sv",
    "rtl/llr_tile_regs.sv",
    "rtl/llr_ring_node.sv",
    "rtl/llr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "llr_top_tb",
    "files": [
      "rtl/llr_reset_sync.sv",
      "rtl/llr_reset_pipe.sv",
      "rtl/llr_retime.sv",
      "rtl/llr_credit_pool.sv",
      "rtl/llr_pool_regs.sv",
      "rtl/llr_ring_ctrl.sv",
      "rtl/llr_top.sv",
      "tb/llr_bench_pkg.sv",
      "tb/llr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc_vectors.txt"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.gen_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=errors",
      "+test=replay_loss",
      "+test=header",
      "+test=credits",
      "+test=gaps",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/llr_model",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/llr_tile/config.mk",
    "sdc": [
      "constraints/llr_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
