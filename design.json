{
  "top": "msc",
  "files": [
    "rtl/msc_clock_gate.sv",
    "rtl/msc_sync.sv",
    "rtl/msc_reset_sync.sv",
    "rtl/msc_sram.sv",
    "rtl/msc_skid_buffer.sv",
    "rtl/msc_carry_save_tree.sv",
    "rtl/msc_tile_input.sv",
    "rtl/msc_deblur.sv",
    "rtl/msc_correlator_lane.sv",
    "rtl/msc_correlator_fit.sv",
    "rtl/msc_reference_input.sv",
    "rtl/msc_correlator.sv",
    "rtl/msc_source.sv",
    "rtl/msc_coordinate.sv",
    "rtl/msc_issue.sv",
    "rtl/msc_sampler.sv",
    "rtl/msc_feather.sv",
    "rtl/msc_output.sv",
    "rtl/msc_warp.sv",
    "rtl/msc_bridge_ahb.sv",
    "rtl/msc_bridge_core.sv",
    "rtl/msc_registers.sv",
    "rtl/msc_predictor.sv",
    "rtl/msc_sequencer.sv",
    "rtl/msc_control.sv",
    "rtl/msc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "msc_tb",
    "files": [
      "model/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "model/msc_model.sv",
      "tb/msc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=backpressure +seed=1",
      "+test=flat",
      "+test=prediction",
      "+test=first",
      "+test=framing",
      "+test=resets",
      "+test=bridge",
      "+test=ahb",
      "+test=random +seed=7",
      "+test=random +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/msc_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/msc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_exposure_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}