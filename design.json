{
  "top": "adrift_rec",
  "files": [
    "rtl/adrift_pkg.sv",
    "rtl/adrift_rec.sv",
    "rtl/axi_port.sv",
    "rtl/cfg_bridge.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/compare_merge.sv",
    "rtl/divergence_log.sv",
    "rtl/event_queue.sv",
    "rtl/gearbox.sv",
    "rtl/match_table.sv",
    "rtl/mesh_ingress.sv",
    "rtl/pacing.sv",
    "rtl/payload_buffer.sv",
    "rtl/response_buffer.sv",
    "rtl/response_link.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_root",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_root_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "adrift_rec_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/adrift_rec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed_lead",
      "+test=reset_root",
      "+test=reset_mem",
      "+test=reset_cfg",
      "+test=divergence",
      "+test=pacing",
      "+test=fence",
      "+test=bubbles",
      "+test=random",
      "+test=ahb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adrift_rec/setup.tcl",
    "sdc": [
      "constraints/adrift_rec_func.sdc",
      "constraints/adrift_rec_shift.sdc"
    ]
  },
  "goal": {
    "figure": "merged_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
