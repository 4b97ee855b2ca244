{
  "top": "fse_top",
  "files": [
    "rtl/fse_clock_gate.sv",
    "rtl/fse_tile_config.sv",
    "rtl/fse_window.sv",
    "rtl/fse_field.sv",
    "rtl/fse_lookup.sv",
    "rtl/fse_flux.sv",
    "rtl/fse_update.sv",
    "rtl/fse_tile.sv",
    "rtl/fse_sync.sv",
    "rtl/fse_sram.sv",
    "rtl/fse_ahb_port.sv",
    "rtl/fse_regs.sv",
    "rtl/fse_sequencer.sv",
    "rtl/fse_bank.sv",
    "rtl/fse_gap_interpolator.sv",
    "rtl/fse_sums.sv",
    "rtl/fse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fse_top_tb",
    "files": [
      "sim/fse_sync_skew_pkg.sv",
      "tb/fse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=angle",
      "+test=wrap",
      "+test=torque_iron",
      "+test=negcurrent",
      "+test=resets +host_reset",
      "+test=config_hold",
      "+test=saturate",
      "+test=registers",
      "+test=backpressure",
      "+test=stress",
      "+test=sums"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fse_model.py",
  "macros": [
    "fakeram7_64x256",
    "fse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/fse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_substep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
