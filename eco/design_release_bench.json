{
  "top": "kokyu_lin",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/capture_sram.sv",
    "build/eco/src/rtl/capture_lane.sv",
    "build/eco/src/rtl/apb_slave.sv",
    "build/eco/src/rtl/apb_cdc.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/cal_sequencer.sv",
    "build/eco/src/rtl/dither_lane.sv",
    "build/eco/src/rtl/recon_lane.sv",
    "build/eco/src/rtl/fir_phase.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/kokyu_lin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 0.8889,
      "target_ns": 0.8889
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
      "tb/kokyu_tb_pkg.sv",
      "tb/kokyu_lin_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=golden",
      "+test=adc_reset",
      "+test=apb_reset",
      "+test=adc_stop",
      "+test=calibration",
      "+test=set_update",
      "+test=overflow",
      "+test=corners",
      "+test=capture",
      "+test=delays",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kokyu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kokyu_lin_func.sdc",
      "constraints/kokyu_lin_shift.sdc"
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
