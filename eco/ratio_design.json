{
  "top": "svc",
  "files": [
    "build/metal_eco/src/rtl/svc_sync.sv",
    "build/metal_eco/src/rtl/svc_reset_sync.sv",
    "build/metal_eco/src/rtl/svc_clock_gate.sv",
    "build/metal_eco/src/rtl/svc_pipe.sv",
    "build/metal_eco/src/rtl/svc_sram_256x32.sv",
    "build/metal_eco/src/rtl/svc_sram_512x32.sv",
    "build/metal_eco/src/rtl/svc_input.sv",
    "build/metal_eco/src/rtl/svc_align.sv",
    "build/metal_eco/src/rtl/svc_cordic.sv",
    "build/metal_eco/src/rtl/svc_unwrap.sv",
    "build/metal_eco/src/rtl/svc_merge.sv",
    "build/metal_eco/src/rtl/svc_grid.sv",
    "build/metal_eco/src/rtl/svc_divide.sv",
    "build/metal_eco/src/rtl/svc_coef.sv",
    "build/metal_eco/src/rtl/svc_delay.sv",
    "build/metal_eco/src/rtl/svc_interp.sv",
    "build/metal_eco/src/rtl/svc_float.sv",
    "build/metal_eco/src/rtl/svc_output.sv",
    "build/metal_eco/src/rtl/svc_ahb.sv",
    "build/metal_eco/src/rtl/svc_regs.sv",
    "build/metal_eco/src/rtl/svc_cdc.sv",
    "build/metal_eco/src/rtl/svc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sample_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "sample_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "svc_tb",
    "files": [
      "build/metal_eco/src/model/svc_model.sv",
      "build/metal_eco/src/tb/svc_tb_pkg.sv",
      "build/metal_eco/src/tb/svc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=lead",
      "+test=ratio +then=refuse_ratio",
      "+test=turn",
      "+test=fraction",
      "+test=regs +then=refuse",
      "+test=sample_reset +restart=sample_restart +restart_skew=det",
      "+test=fabric_reset +restart=fabric_restart",
      "+test=resets +restart=sample_restart +restart_skew=long",
      "+test=random +seed=1 +fabric_ns=26",
      "+test=random +seed=2 +test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal_eco/src/model/svc_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/svc_func.sdc"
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
