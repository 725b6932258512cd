{
  "top": "rop",
  "files": [
    "build/eco/src/rtl/rop_pkg.sv",
    "build/eco/src/rtl/rop_clock_gate.sv",
    "build/eco/src/rtl/rop_sram.sv",
    "build/eco/src/rtl/rop_reset.sv",
    "build/eco/src/rtl/rop_input.sv",
    "build/eco/src/rtl/rop_coverage.sv",
    "build/eco/src/rtl/rop_plane.sv",
    "build/eco/src/rtl/rop_lane.sv",
    "build/eco/src/rtl/rop_forward.sv",
    "build/eco/src/rtl/rop_tag.sv",
    "build/eco/src/rtl/rop_writer.sv",
    "build/eco/src/rtl/rop_resolve.sv",
    "build/eco/src/rtl/rop_query.sv",
    "build/eco/src/rtl/rop_mask_out.sv",
    "build/eco/src/rtl/rop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rop_tb",
    "files": [
      "build/eco/src/tb/rop_tb_pkg.sv",
      "build/eco/src/tb/rop_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_pixel",
      "+test=expand",
      "+test=depth_only,color_only",
      "+test=stencil",
      "+test=state,sample_mask",
      "+test=tile",
      "+test=query",
      "+test=reset_clear,reset,mask_reset",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=cases,legacy_cases +cases=build/eco/src/tests/cases +legacy_cases=tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rop_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rop_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_quad",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Compressed Multisampling for Efficient Hardware Edge Antialiasing",
      "Les cartes graphiques: L'antialiasing"
    ]
  },
  "defines": [
    "ROP_LANES=4"
  ]
}
