{
  "top": "kokyu_lin",
  "files": [
    "build/metal/src/rtl/sync_2ff.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/capture_sram.sv",
    "build/metal/src/rtl/capture_lane.sv",
    "build/metal/src/rtl/apb_slave.sv",
    "build/metal/src/rtl/apb_cdc.sv",
    "build/metal/src/rtl/reg_file.sv",
    "build/metal/src/rtl/cal_sequencer.sv",
    "build/metal/src/rtl/dither_lane.sv",
    "build/metal/src/rtl/recon_lane.sv",
    "build/metal/src/rtl/fir_phase.sv",
    "build/metal/src/rtl/correlator.sv",
    "build/metal/src/rtl/kokyu_lin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_adc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kokyu_lin_tb",
    "files": [
      "build/metal/src/tb/kokyu_tb_pkg.sv",
      "build/metal/src/tb/kokyu_lin_tb.sv"
    ],
    "inc": [
      "build/metal/src/tb"
    ],
    "data": [
      "tests/cases",
      "eco/cases",
      "metal/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=golden,golden_eco,golden_guard",
      "+test=adc_reset",
      "+test=apb_reset,field_resets,guard_resets",
      "+test=adc_stop",
      "+test=calibration,dead_band",
      "+test=set_update,field_commit,guard_commit",
      "+test=overflow,band_overflow",
      "+test=corners",
      "+test=capture",
      "+test=delays,scale_hold,guard_zone",
      "+test=registers,field_registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/metal/src/model/kokyu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/fast/constraints/kokyu_lin_func.sdc",
      "build/fast/constraints/kokyu_lin_shift.sdc"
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
