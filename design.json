{
  "top": "arklow_mdet",
  "files": [
    "rtl/anchor_ctrl.v",
    "rtl/arklow_mdet.v",
    "rtl/axis_in.v",
    "rtl/clk_gate.v",
    "rtl/csr.v",
    "rtl/eq_lane.v",
    "rtl/filter_product.v",
    "rtl/gj_add.v",
    "rtl/gj_array.v",
    "rtl/gj_booth.v",
    "rtl/gj_carry.v",
    "rtl/gj_cmul.v",
    "rtl/gj_csa_tree.v",
    "rtl/gj_lane.v",
    "rtl/gj_lzc.v",
    "rtl/gj_recip.v",
    "rtl/gj_round.v",
    "rtl/gj_smear.v",
    "rtl/gram_unit.v",
    "rtl/interpolator.v",
    "rtl/mem_1r1w_128x64.v",
    "rtl/mem_1r1w_64x64.v",
    "rtl/out_sched.v",
    "rtl/reset_sync.v",
    "rtl/ring_node.v",
    "rtl/sample_buffer.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arklow_mdet_tb",
    "files": [
      "tb/case_player.sv",
      "tb/ring_master.sv",
      "tb/arklow_mdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=numerics",
      "+test=framing",
      "+test=core_reset_est",
      "+test=core_reset_gj",
      "+test=ring_reset",
      "+test=registers",
      "+test=start_mid_rb",
      "+test=enable_clear",
      "+test=reset_answer"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/arklow_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/arklow_mdet/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "subcarrier_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Interpolation-based MMSE detection for massive MIMO-OFDM",
      "Implementation of QR Decomposition for MIMO-OFDM Detection Systems"
    ]
  }
}
