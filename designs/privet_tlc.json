{
  "top": "privet_tlc",
  "files": [
    "rtl/tlc_pkg.sv",
    "rtl/tlc_clock_gate.sv",
    "rtl/tlc_sram_2p.sv",
    "rtl/tlc_rx_extract.sv",
    "rtl/tlc_req_intake.sv",
    "rtl/tlc_tag_table.sv",
    "rtl/tlc_cpl_match.sv",
    "rtl/tlc_timeout_scan.sv",
    "rtl/tlc_order_check.sv",
    "rtl/tlc_report.sv",
    "rtl/tlc_port.sv",
    "rtl/tlc_sync.sv",
    "rtl/tlc_sync_clear.sv",
    "rtl/tlc_reset_sync.sv",
    "rtl/tlc_sram_1p.sv",
    "rtl/tlc_csr_bridge.sv",
    "rtl/tlc_regs.sv",
    "rtl/tlc_log.sv",
    "rtl/tlc_ras.sv",
    "rtl/privet_tlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "csr_clk",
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
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "privet_tlc_tb",
    "files": [
      "model/privet_tlc_model.sv",
      "tb/privet_tlc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=log",
      "+test=ras",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=reset_read",
      "+test=reset_access",
      "+test=flush",
      "+test=timeout",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/privet_tlc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "tlc_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/privet_tlc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_headers_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
