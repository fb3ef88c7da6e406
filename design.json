{
  "top": "qep",
  "files": [
    "rtl/qep_pkg.sv",
    "rtl/qep_reset_sync.sv",
    "rtl/qep_sync2.sv",
    "rtl/qep_clock_gate.sv",
    "rtl/qep_sram_256x32.sv",
    "rtl/qep_rf_64x64.sv",
    "rtl/qep_cbuf.sv",
    "rtl/qep_alu_cell.sv",
    "rtl/qep_mul_cell.sv",
    "rtl/qep_table_cell.sv",
    "rtl/qep_grid.sv",
    "rtl/qep_dchan.sv",
    "rtl/qep_rcarry.sv",
    "rtl/qep_ocbar.sv",
    "rtl/qep_obuf.sv",
    "rtl/qep_cfg.sv",
    "rtl/qep_ring_fifo.sv",
    "rtl/qep_ring_node.sv",
    "rtl/qep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "qep_tb",
    "files": [
      "tb/qep_model.sv",
      "tb/qep_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=alu",
      "+test=sources",
      "+test=lanes",
      "+test=wholerow",
      "+test=reload",
      "+test=backpressure",
      "+test=framing",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/qep_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Software Defined Chips, Volume I, Section 3.1 and Section 3.1.5"
    ]
  }
}