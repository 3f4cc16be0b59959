{
  "top": "rtu",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_sram_256x64.sv",
    "rtl/rtu_sram_64x256.sv",
    "rtl/rtu_fifo.sv",
    "rtl/rtu_round_robin.sv",
    "rtl/rtu_fadd.sv",
    "rtl/rtu_fmul.sv",
    "rtl/rtu_fcmp.sv",
    "rtl/rtu_recip.sv",
    "rtl/rtu_reset.sv",
    "rtl/rtu_intake.sv",
    "rtl/rtu_setup.sv",
    "rtl/rtu_ray_store.sv",
    "rtl/rtu_sched.sv",
    "rtl/rtu_leaf_out.sv",
    "rtl/rtu_hit_in.sv",
    "rtl/rtu_result.sv",
    "rtl/rtu_park_queue.sv",
    "rtl/rtu_context_store.sv",
    "rtl/rtu_lane.sv",
    "rtl/rtu_xbar.sv",
    "rtl/rtu_node_bank.sv",
    "rtl/rtu_stack.sv",
    "rtl/rtu.sv"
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
    "top": "rtu_tb",
    "files": [
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=zero_latency",
      "+test=reset_mid",
      "+test=reset_many",
      "+test=frame",
      "+test=directed",
      "+test=step_limit",
      "+test=even_rays",
      "+test=one_bank",
      "+test=backpressure +seed=2",
      "+test=reset_pulse"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rtu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
