{
  "top": "osb_slice",
  "files": [
    "rtl/osb_pkg.sv",
    "rtl/osb_clkgate.sv",
    "rtl/osb_sram.sv",
    "rtl/osb_slice_fill.sv",
    "rtl/osb_slice_reuse.sv",
    "rtl/osb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "osb_tb",
    "files": [
      "rtl/osb_sync.sv",
      "rtl/osb_rst_sync.sv",
      "rtl/osb_xbar.sv",
      "rtl/osb_counter.sv",
      "rtl/osb_cmd.sv",
      "rtl/osb_seq.sv",
      "rtl/osb_swap.sv",
      "rtl/osb_fill.sv",
      "rtl/osb_link_check.sv",
      "rtl/osb_regs.sv",
      "rtl/osb_top.sv",
      "tb/osb_ref_pkg.sv",
      "tb/osb_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cold_start",
      "+test=transposed",
      "+test=single_beat",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=ahb",
      "+test=order3x3",
      "+test=idle",
      "+test=ctrl_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/osb_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/osb_slice.tcl",
    "sdc": [
      "constraints/osb_slice.func.sdc",
      "constraints/osb_slice.sdc"
    ]
  },
  "goal": {
    "figure": "feed_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
