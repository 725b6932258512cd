{
  "top": "rop",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_sram.sv",
    "rtl/rop_reset.sv",
    "rtl/rop_input.sv",
    "rtl/rop_coverage.sv",
    "rtl/rop_plane.sv",
    "rtl/rop_lane.sv",
    "rtl/rop_forward.sv",
    "rtl/rop_tag.sv",
    "rtl/rop_writer.sv",
    "rtl/rop_resolve.sv",
    "rtl/rop_query.sv",
    "rtl/rop_mask_out.sv",
    "rtl/rop.sv"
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
      "tb/rop_tb_pkg.sv",
      "tb/rop_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_pixel",
      "+test=expand",
      "+test=depth_only,color_only",
      "+test=stencil",
      "+test=state",
      "+test=tile",
      "+test=query",
      "+test=reset_clear,reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rop_model.py",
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
  }
}
