{
  "top": "kokyu_lin",
  "files": [
    "build/request/src/rtl/sync_2ff.sv",
    "build/request/src/rtl/reset_sync.sv",
    "build/request/src/rtl/clock_gate.sv",
    "build/request/src/rtl/capture_sram.sv",
    "build/request/src/rtl/capture_lane.sv",
    "build/request/src/rtl/apb_slave.sv",
    "build/request/src/rtl/apb_cdc.sv",
    "build/request/src/rtl/reg_file.sv",
    "build/request/src/rtl/cal_sequencer.sv",
    "build/request/src/rtl/dither_lane.sv",
    "build/request/src/rtl/recon_lane.sv",
    "build/request/src/rtl/fir_phase.sv",
    "build/request/src/rtl/correlator.sv",
    "build/request/src/rtl/kokyu_lin.sv"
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
      "build/request/src/tb/kokyu_tb_pkg.sv",
      "build/request/src/tb/kokyu_lin_tb.sv"
    ],
    "inc": [
      "build/request/src/tb"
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
      "+test=apb_reset,field_resets,guard_resets,apb_reset_stopped,apb_reset_dropped",
      "+test=adc_stop,shift_func",
      "+test=calibration,dead_band",
      "+test=set_update,field_commit,guard_commit",
      "+test=overflow,band_overflow",
      "+test=corners,ring_phases",
      "+test=capture,cap_idle,cap_back_to_back,cap_resets",
      "+test=delays,scale_hold,guard_zone,delay_sweep",
      "+test=registers,field_registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/request/src/model/kokyu_model.py",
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
