{
  "top": "mxe",
  "files": [
    "rtl/mxe_pkg.sv",
    "rtl/mxe_sync.sv",
    "rtl/mxe_reset_sync.sv",
    "rtl/mxe_handshake_reset.sv",
    "rtl/mxe_clock_gate.sv",
    "rtl/mxe_sram_ref.sv",
    "rtl/mxe_sram_coef.sv",
    "rtl/mxe_round.sv",
    "rtl/mxe_regfile_slice.sv",
    "rtl/mxe_regfile.sv",
    "rtl/mxe_crossbar.sv",
    "rtl/mxe_lane.sv",
    "rtl/mxe_accum.sv",
    "rtl/mxe_issue.sv",
    "rtl/mxe_load.sv",
    "rtl/mxe_fill.sv",
    "rtl/mxe_coef.sv",
    "rtl/mxe_revision.sv",
    "rtl/mxe_ring.sv",
    "rtl/mxe_cdc_config.sv",
    "rtl/mxe_cdc_status.sv",
    "rtl/mxe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxe_tb",
    "files": [
      "tb/mxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ops",
      "+test=hazard",
      "+test=coef",
      "+test=ring",
      "+test=reset",
      "+test=crossing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mxe.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mxe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MOM: a Matrix SIMD Instruction Set Architecture for Multimedia Applications",
      "FPGA Implementation and Performance Evaluation of a Simultaneous Multithreaded Matrix Processor"
    ]
  }
}
