{
  "top": "srsce",
  "files": [
    "rtl/srsce_pkg.sv",
    "rtl/srsce.sv",
    "rtl/srsce_axis_in.sv",
    "rtl/srsce_axis_out.sv",
    "rtl/srsce_butterfly.sv",
    "rtl/srsce_clock_gate.sv",
    "rtl/srsce_cmul.sv",
    "rtl/srsce_coef_port.sv",
    "rtl/srsce_csr.sv",
    "rtl/srsce_digit_reverse.sv",
    "rtl/srsce_lane.sv",
    "rtl/srsce_occasion.sv",
    "rtl/srsce_power.sv",
    "rtl/srsce_run.sv",
    "rtl/srsce_seq.sv",
    "rtl/srsce_sram.sv",
    "rtl/srsce_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "csr_clk",
      "period_ns": 1.808448,
      "target_ns": 1.808448
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "srsce_tb",
    "files": [
      "tb/srsce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall240 +seed=1",
      "+test=latency",
      "+test=reset_core,reset_ports",
      "+test=reset_csr,reset_start",
      "+test=registers,reset_coef",
      "+test=occasions",
      "+test=radix",
      "+test=errors,reset_status",
      "+test=coef_stall",
      "+test=small48 +seed=3",
      "+test=stall240 +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srsce_model/__init__.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/srsce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
