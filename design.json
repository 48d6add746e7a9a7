{
  "top": "shimoni",
  "files": [
    "rtl/shimoni_pkg.sv",
    "rtl/synchroniser.sv",
    "rtl/reset_synchroniser.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_512x32.sv",
    "rtl/section_enables.sv",
    "rtl/settings_copy.sv",
    "rtl/stream_input.sv",
    "rtl/trace_memory.sv",
    "rtl/conj_multiplier.sv",
    "rtl/normaliser.sv",
    "rtl/cordic.sv",
    "rtl/unwrap_memory.sv",
    "rtl/unwrapper.sv",
    "rtl/differentiator.sv",
    "rtl/scaler.sv",
    "rtl/stream_output.sv",
    "rtl/core_control.sv",
    "rtl/apb_registers.sv",
    "rtl/shimoni.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shimoni_tb",
    "files": [
      "tb/shimoni_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=capture",
      "+test=wrap",
      "+test=fades",
      "+test=core_reset +then=first_cycle,reset_capture",
      "+test=apb_reset +then=odd_errors,both_resets",
      "+test=protocol +then=length_pairs",
      "+test=extremes",
      "+test=registers +then=test_mode",
      "+test=precision",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shimoni_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/shimoni_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
