{
  "top": "rop",
  "files": [
    "build/ready/src/rtl/rop_pkg.sv",
    "build/ready/src/rtl/rop_clock_gate.sv",
    "build/ready/src/rtl/rop_sram.sv",
    "build/ready/src/rtl/rop_reset.sv",
    "build/ready/src/rtl/rop_input.sv",
    "build/ready/src/rtl/rop_coverage.sv",
    "build/ready/src/rtl/rop_plane.sv",
    "build/ready/src/rtl/rop_lane.sv",
    "build/ready/src/rtl/rop_forward.sv",
    "build/ready/src/rtl/rop_tag.sv",
    "build/ready/src/rtl/rop_writer.sv",
    "build/ready/src/rtl/rop_resolve.sv",
    "build/ready/src/rtl/rop_query.sv",
    "build/ready/src/rtl/rop_mask_out.sv",
    "build/ready/src/rtl/rop.sv"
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
      "build/ready/src/tb/rop_tb_pkg.sv",
      "build/ready/src/tb/rop_macro_clock_check.sv",
      "build/ready/src/tb/rop_macro_read_check.sv",
      "build/ready/src/tb/models/fakeregfile_128x64.sv",
      "build/ready/src/tb/rop_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ready/src/tests/cases",
      "build/ready/src/tests/cases_1_3",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_pixel",
      "+test=expand,read_rule",
      "+test=depth_only,color_only",
      "+test=stencil",
      "+test=state,sample_mask,alpha_order",
      "+test=tile",
      "+test=query",
      "+test=reset_clear,reset,reset_ready,mask_reset,order_reset,scan_shift",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=cases,legacy_cases,cases_1_3 +cases=build/ready/src/tests/cases +legacy_cases=tests/cases +cases_1_3=build/ready/src/tests/cases_1_3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ready/src/model/rop_model.py",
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
