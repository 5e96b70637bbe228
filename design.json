{
  "top": "lpu",
  "files": [
    "rtl/lpu_pkg.sv",
    "rtl/lpu.sv",
    "rtl/lpu_ahb_slave.sv",
    "rtl/lpu_attr_buffer.sv",
    "rtl/lpu_attr_group.sv",
    "rtl/lpu_attr_write_ingress.sv",
    "rtl/lpu_clock_gate.sv",
    "rtl/lpu_desc_path.sv",
    "rtl/lpu_divider.sv",
    "rtl/lpu_fabric_reset.sv",
    "rtl/lpu_feedthrough.sv",
    "rtl/lpu_frag_output.sv",
    "rtl/lpu_header_ingress.sv",
    "rtl/lpu_isqrt.sv",
    "rtl/lpu_lane.sv",
    "rtl/lpu_line_state.sv",
    "rtl/lpu_raster.sv",
    "rtl/lpu_readback.sv",
    "rtl/lpu_regfile_64x64.sv",
    "rtl/lpu_reset_sync.sv",
    "rtl/lpu_reset_tree.sv",
    "rtl/lpu_setup.sv",
    "rtl/lpu_setup_assembly.sv",
    "rtl/lpu_setup_delay.sv",
    "rtl/lpu_setup_divisor.sv",
    "rtl/lpu_setup_line.sv",
    "rtl/lpu_setup_multiplier.sv",
    "rtl/lpu_setup_point.sv",
    "rtl/lpu_setup_queue.sv",
    "rtl/lpu_setup_square.sv",
    "rtl/lpu_sram_128x64.sv",
    "rtl/lpu_sram_64x256.sv",
    "rtl/lpu_stipple.sv",
    "rtl/lpu_sync.sv",
    "rtl/lpu_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lpu_tb",
    "files": [
      "tb/lpu_model.sv",
      "tb/lpu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=ready",
      "+test=attr",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=feedthrough",
      "+test=readback_reset",
      "+test=readback_reset_pair",
      "+test=attr_write",
      "+test=status_idle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lpu_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
