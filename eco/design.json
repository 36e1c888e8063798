{
  "top": "msc",
  "files": [
    "build/eco/rtl/msc_clock_gate.sv",
    "build/eco/rtl/msc_sync.sv",
    "build/eco/rtl/msc_reset_sync.sv",
    "build/eco/rtl/msc_sram.sv",
    "build/eco/rtl/msc_skid_buffer.sv",
    "build/eco/rtl/msc_carry_save_tree.sv",
    "build/eco/rtl/msc_tile_input.sv",
    "build/eco/rtl/msc_deblur.sv",
    "build/eco/rtl/msc_correlator_lane.sv",
    "build/eco/rtl/msc_correlator_fit.sv",
    "build/eco/rtl/msc_reference_input.sv",
    "build/eco/rtl/msc_correlator.sv",
    "build/eco/rtl/msc_source.sv",
    "build/eco/rtl/msc_coordinate.sv",
    "build/eco/rtl/msc_issue.sv",
    "build/eco/rtl/msc_sampler.sv",
    "build/eco/rtl/msc_feather.sv",
    "build/eco/rtl/msc_output.sv",
    "build/eco/rtl/msc_warp.sv",
    "build/eco/rtl/msc_bridge_ahb.sv",
    "build/eco/rtl/msc_bridge_core.sv",
    "build/eco/rtl/msc_registers.sv",
    "build/eco/rtl/msc_predictor.sv",
    "build/eco/rtl/msc_sequencer.sv",
    "build/eco/rtl/msc_control.sv",
    "build/eco/rtl/msc.sv"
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
      "build/eco/model/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "build/eco/model/msc_model.sv",
      "build/eco/tb/msc_tb.sv"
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
  "model": "build/eco/model/msc_model.sv",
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
