{
  "top": "tlc_port",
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
    "rtl/tlc_port.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tlc_port_tb",
    "files": [
      "model/tlc_port_model.sv",
      "tb/tlc_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=split",
      "+test=requests",
      "+test=ordering",
      "+test=timeout",
      "+test=scan_race",
      "+test=overflow",
      "+test=reset",
      "+test=review",
      "+test=malformed",
      "+test=flush"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tlc_port_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tlc_port.func.sdc"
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
