{
  "top": "l1d_part",
  "files": [
    "rtl/common/l1d_clock_gate.sv",
    "rtl/common/l1d_sram_256x64.sv",
    "rtl/common/l1d_sram_64x28.sv",
    "rtl/part/l1d_core_port.sv",
    "rtl/part/l1d_store_buf.sv",
    "rtl/part/l1d_bank_arb.sv",
    "rtl/part/l1d_lookup.sv",
    "rtl/part/l1d_miss.sv",
    "rtl/part/l1d_repart.sv",
    "rtl/part/l1d_dma_port.sv",
    "rtl/part/l1d_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l1d_top_tb",
    "files": [
      "rtl/common/l1d_rf_128x64.sv",
      "rtl/top/l1d_link_pipe.sv",
      "rtl/top/l1d_cfg_slave.sv",
      "rtl/top/l1d_cfg.sv",
      "rtl/top/l1d_victim_buf.sv",
      "rtl/top/l1d_l2_master.sv",
      "rtl/top/l1d_dma_slave.sv",
      "rtl/top/l1d_top.sv",
      "tb/l1d_top_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "instance": "dut.u_part0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=repartition",
      "+test=victim_full",
      "+test=resets",
      "+test=errors",
      "+test=dma",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=flush_dma"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l1d_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/part/config.mk",
    "sdc": [
      "constraints/l1d_part.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
