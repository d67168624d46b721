{
  "top": "rtr_top",
  "files": [
    "rtl/rtr_clock_gate.v",
    "rtl/rtr_sram.v",
    "rtl/rtr_crc32.v",
    "rtl/rtr_crc8.v",
    "rtl/rtr_route.v",
    "rtl/rtr_rx.v",
    "rtl/rtr_ibuf.v",
    "rtl/rtr_ibuf_select.v",
    "rtl/rtr_tx_table.v",
    "rtl/rtr_tx_charge.v",
    "rtl/rtr_tx.v",
    "rtl/rtr_mbist.v",
    "rtl/rtr_port.v",
    "rtl/rtr_alloc_index.v",
    "rtl/rtr_alloc_arb.v",
    "rtl/rtr_alloc.v",
    "rtl/rtr_xbar.v",
    "rtl/rtr_inject.v",
    "rtl/rtr_eject.v",
    "rtl/rtr_sync.v",
    "rtl/rtr_apb.v",
    "rtl/rtr_regs.v",
    "rtl/rtr_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.41,
      "target_ns": 7.41
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtr_tb",
    "files": [
      "tb/rtr_tb_pkg.sv",
      "tb/rtr_tb_apb.sv",
      "tb/rtr_tb_link.sv",
      "tb/rtr_tb_local.sv",
      "tb/rtr_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=transit",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=onevc",
      "+test=errors",
      "+test=linkinit",
      "+test=resets",
      "+test=regs",
      "+test=starve",
      "+test=inject",
      "+test=fairness"
    ],
    "data": [
      "tests/cases/route_cases.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtr_ref.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rtr_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/rtr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "D. M. Dias and J. R. Jump, Packet Switching Interconnection Networks for Modular Systems, IEEE Computer, December 1981"
    ]
  }
}
