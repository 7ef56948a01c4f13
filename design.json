{
  "top": "vdec",
  "files": [
    "rtl/vdec_pkg.sv",
    "rtl/vdec_sync.sv",
    "rtl/vdec_clock_gate.sv",
    "rtl/vdec_sram_256x128.sv",
    "rtl/vdec_sram_256x64.sv",
    "rtl/vdec_matrix.sv",
    "rtl/vdec_regs.sv",
    "rtl/vdec_ahb.sv",
    "rtl/vdec_stream_in.sv",
    "rtl/vdec_code_loop.sv",
    "rtl/vdec_lane.sv",
    "rtl/vdec_mb_sched.sv",
    "rtl/vdec_dpcm_store.sv",
    "rtl/vdec_coef_pool.sv",
    "rtl/vdec_dequant.sv",
    "rtl/vdec_idct.sv",
    "rtl/vdec_dpcm.sv",
    "rtl/vdec_tile.sv",
    "rtl/vdec_pixel_out.sv",
    "rtl/vdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdec_tb",
    "files": [
      "tb/vdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +case=random_a +seed=11",
      "+test=random +case=random_b +seed=12 +pressure=random",
      "+test=dpcm",
      "+test=errors",
      "+test=slices",
      "+test=lanes",
      "+test=ahb",
      "+test=reset_core +seed=3",
      "+test=reset_ahb +seed=4",
      "+test=reset_handshake",
      "+test=reset_random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
