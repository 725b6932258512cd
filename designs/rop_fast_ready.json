{
  "top": "rop",
  "files": [
    "build/fast_ready/src/rtl/rop_pkg.sv",
    "build/fast_ready/src/rtl/rop_clock_gate.sv",
    "build/fast_ready/src/rtl/rop_sram.sv",
    "build/fast_ready/src/rtl/rop_reset.sv",
    "build/fast_ready/src/rtl/rop_input.sv",
    "build/fast_ready/src/rtl/rop_coverage.sv",
    "build/fast_ready/src/rtl/rop_plane.sv",
    "build/fast_ready/src/rtl/rop_lane.sv",
    "build/fast_ready/src/rtl/rop_forward.sv",
    "build/fast_ready/src/rtl/rop_tag.sv",
    "build/fast_ready/src/rtl/rop_writer.sv",
    "build/fast_ready/src/rtl/rop_resolve.sv",
    "build/fast_ready/src/rtl/rop_query.sv",
    "build/fast_ready/src/rtl/rop_mask_out.sv",
    "build/fast_ready/src/rtl/rop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/fast_ready/src/tb/rop_tb_pkg.sv",
      "build/fast_ready/src/tb/rop_macro_clock_check.sv",
      "build/fast_ready/src/tb/models/fakeregfile_128x64.sv",
      "build/fast_ready/src/tb/rop_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fast_ready/src/tests/cases",
      "build/fast_ready/src/tests/cases_1_3",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_pixel",
      "+test=expand",
      "+test=depth_only,color_only",
      "+test=stencil",
      "+test=state,sample_mask,alpha_order",
      "+test=tile",
      "+test=query",
      "+test=reset_clear,reset,reset_ready,mask_reset,order_reset,scan_shift",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cases,legacy_cases,cases_1_3 +cases=build/fast_ready/src/tests/cases +legacy_cases=tests/cases +cases_1_3=build/fast_ready/src/tests/cases_1_3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fast_ready/src/model/rop_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rop_fast_func.sdc"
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
  }
}
