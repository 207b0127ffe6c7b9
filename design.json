{
  "top": "joint_detector",
  "files": [
    "rtl/jd_pkg.sv",
    "rtl/jd_apb_bridge.sv",
    "rtl/jd_bchol_unit.sv",
    "rtl/jd_clock_gate.sv",
    "rtl/jd_cmul.sv",
    "rtl/jd_combiner.sv",
    "rtl/jd_cov_unit.sv",
    "rtl/jd_lane.sv",
    "rtl/jd_lane_array.sv",
    "rtl/jd_out_engine.sv",
    "rtl/jd_regfile.sv",
    "rtl/jd_reset_sync.sv",
    "rtl/jd_rsqrt.sv",
    "rtl/jd_sequencer.sv",
    "rtl/jd_sram256.sv",
    "rtl/jd_sram512.sv",
    "rtl/jd_stream_in.sv",
    "rtl/jd_stream_out.sv",
    "rtl/jd_sync2.sv",
    "rtl/jd_sysmat_unit.sv",
    "rtl/jd_whiten_unit.sv",
    "rtl/jd_window.sv",
    "rtl/joint_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "jd_tb",
    "files": [
      "tb/jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_user",
      "+test=sym_registered +seed=1",
      "+test=sym_stall",
      "+test=core_reset",
      "+test=reset_unbegun +seed=1",
      "+test=reset_min +seed=1",
      "+test=registers",
      "+test=saturation",
      "+test=framing",
      "+test=short_stream +seed=1",
      "+test=settings"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/jd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "slot_cycles_at_six_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
