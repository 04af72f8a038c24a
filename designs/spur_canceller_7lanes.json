{
  "top": "spur_canceller",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/activity_control.sv",
    "rtl/frame_control.sv",
    "rtl/rx_align.sv",
    "rtl/ref_ingress.sv",
    "rtl/basis_generator.sv",
    "rtl/clean_egress.sv",
    "rtl/bank_ram.sv",
    "rtl/delay_line.sv",
    "rtl/crossbar.sv",
    "rtl/tap_sequencer.sv",
    "rtl/coef_ram.sv",
    "rtl/lane.sv",
    "rtl/error_unit.sv",
    "rtl/canceller_core.sv",
    "rtl/spur_canceller.sv"
  ],
  "inc": [],
  "defines": {
    "SPUR_LANES": "7"
  },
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
      "tb/spur_canceller_tb.sv"
    ],
    "inc": [],
    "defines": {
      "SPUR_CASE_DIR": "\"tests/cases/seven_lanes\""
    },
    "data": [
      "tests/cases/seven_lanes"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=workload +stall=1 +seed=1",
      "+case=workload +stall=2 +seed=2",
      "+case=gains",
      "+case=gains +stall=3 +seed=3",
      "+case=readback",
      "+case=burst",
      "+case=drx",
      "+case=order",
      "+case=packets",
      "+case=reset",
      "+case=taps"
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
    "config": "flow/spur_canceller_7lanes.mk",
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
