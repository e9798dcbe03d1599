{
  "top": "flexen_nie",
  "files": [
    "build/flexen_nie_eco3/src/rtl/nie_sync2.sv",
    "build/flexen_nie_eco3/src/rtl/nie_reset_sync.sv",
    "build/flexen_nie_eco3/src/rtl/nie_clock_gate.sv",
    "build/flexen_nie_eco3/src/rtl/nie_sram_256x128.sv",
    "build/flexen_nie_eco3/src/rtl/nie_sram_256x34.sv",
    "build/flexen_nie_eco3/src/rtl/nie_mem_pair.sv",
    "build/flexen_nie_eco3/src/rtl/nie_passthru.sv",
    "build/flexen_nie_eco3/src/rtl/nie_apb_bridge.sv",
    "build/flexen_nie_eco3/src/rtl/nie_regs.sv",
    "build/flexen_nie_eco3/src/rtl/nie_intake.sv",
    "build/flexen_nie_eco3/src/rtl/nie_prp_builder.sv",
    "build/flexen_nie_eco3/src/rtl/nie_cid_table.sv",
    "build/flexen_nie_eco3/src/rtl/nie_mem_banks.sv",
    "build/flexen_nie_eco3/src/rtl/nie_axi_slave.sv",
    "build/flexen_nie_eco3/src/rtl/nie_cpl_scanner.sv",
    "build/flexen_nie_eco3/src/rtl/nie_cpl_merge.sv",
    "build/flexen_nie_eco3/src/rtl/nie_doorbell.sv",
    "build/flexen_nie_eco3/src/rtl/flexen_nie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flexen_nie_tb",
    "files": [
      "build/flexen_nie_eco3/src/tb/nie_tb_pkg.sv",
      "build/flexen_nie_eco3/src/tb/nie_axi_txn.sv",
      "build/flexen_nie_eco3/src/tb/nie_passthru_check.sv",
      "build/flexen_nie_eco3/src/tb/flexen_nie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/prp_vectors.txt"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=prp_rate",
      "+test=errors",
      "+test=wrap",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=review",
      "+test=review +seed=2",
      "+test=prp_vectors",
      "+test=counters",
      "+test=give_up"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/nie_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
