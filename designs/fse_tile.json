{
  "top": "fse_tile",
  "files": [
    "rtl/fse_clock_gate.sv",
    "rtl/fse_tile_config.sv",
    "rtl/fse_window.sv",
    "rtl/fse_field.sv",
    "rtl/fse_lookup.sv",
    "rtl/fse_flux.sv",
    "rtl/fse_update.sv",
    "rtl/fse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fse_top_tb",
    "files": [
      "rtl/fse_sync.sv",
      "sim/fakeram7_64x256.sv",
      "rtl/fse_sram.sv",
      "rtl/fse_ahb_port.sv",
      "rtl/fse_regs.sv",
      "rtl/fse_sequencer.sv",
      "rtl/fse_bank.sv",
      "rtl/fse_gap_interpolator.sv",
      "rtl/fse_sums.sv",
      "rtl/fse_top.sv",
      "sim/fse_sync_skew_pkg.sv",
      "tb/fse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_ring[7].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=angle",
      "+test=wrap",
      "+test=torque_iron",
      "+test=negcurrent",
      "+test=resets",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/fse_tile.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
