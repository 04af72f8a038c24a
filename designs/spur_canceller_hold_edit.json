{
  "top": "spur_canceller",
  "files": [
    "build/hold_edit/src/rtl/reset_sync.sv",
    "build/hold_edit/src/rtl/clock_gate.sv",
    "build/hold_edit/src/rtl/activity_control.sv",
    "build/hold_edit/src/rtl/frame_control.sv",
    "build/hold_edit/src/rtl/rx_align.sv",
    "build/hold_edit/src/rtl/ref_ingress.sv",
    "build/hold_edit/src/rtl/basis_generator.sv",
    "build/hold_edit/src/rtl/clean_egress.sv",
    "build/hold_edit/src/rtl/bank_ram.sv",
    "build/hold_edit/src/rtl/delay_line.sv",
    "build/hold_edit/src/rtl/crossbar.sv",
    "build/hold_edit/src/rtl/tap_sequencer.sv",
    "build/hold_edit/src/rtl/coef_ram.sv",
    "build/hold_edit/src/rtl/lane.sv",
    "build/hold_edit/src/rtl/error_unit.sv",
    "build/hold_edit/src/rtl/canceller_core.sv",
    "build/hold_edit/src/rtl/spur_canceller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "spur_canceller_tb",
    "files": [
      "build/hold_edit/src/tb/spur_canceller_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases/lane_hold",
      "tests/cases/hold_edit"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=workload +stall=1 +seed=1 +hold=release +edit=phases",
      "+case=workload +stall=2 +seed=2 +hold=loads,changes +edit=edits,malformed",
      "+case=gains",
      "+case=gains +stall=3 +seed=3 +hold=release,lanes +edit=phases,reset",
      "+case=readback",
      "+case=burst",
      "+case=drx",
      "+case=order",
      "+case=packets +edit=edits,phases,malformed,reset",
      "+case=reset",
      "+case=taps +hold=lanes,release,loads,changes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spur_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/spur_canceller.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
