{
  "top": "l1d_top",
  "files": [
    "build/respin_b/rtl/common/l1d_clock_gate.sv",
    "build/respin_b/rtl/common/l1d_sram_256x64.sv",
    "build/respin_b/rtl/common/l1d_sram_64x28.sv",
    "build/respin_b/rtl/common/l1d_rf_128x64.sv",
    "build/respin_b/rtl/part/l1d_core_port.sv",
    "build/respin_b/rtl/part/l1d_store_buf.sv",
    "build/respin_b/rtl/part/l1d_bank_arb.sv",
    "build/respin_b/rtl/part/l1d_lookup.sv",
    "build/respin_b/rtl/part/l1d_miss.sv",
    "build/respin_b/rtl/part/l1d_repart.sv",
    "build/respin_b/rtl/part/l1d_dma_port.sv",
    "build/respin_b/rtl/part/l1d_part.sv",
    "build/respin_b/rtl/top/l1d_link_pipe.sv",
    "build/respin_b/rtl/top/l1d_cfg_slave.sv",
    "build/respin_b/rtl/top/l1d_cfg.sv",
    "build/respin_b/rtl/top/l1d_victim_buf.sv",
    "build/respin_b/rtl/top/l1d_l2_master.sv",
    "build/respin_b/rtl/top/l1d_dma_slave.sv",
    "build/respin_b/rtl/top/l1d_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "l1d_top_tb",
    "files": [
      "build/respin_b/tb/l1d_top_tb.sv"
    ],
    "inc": [
      "build/respin_b/tb",
      "build/respin_b/model"
    ],
    "seconds": 40,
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
      "+test=registers",
      "+test=flush_dma",
      "+test=respin_b"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/respin_b/model/l1d_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "l1d_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/l1d_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_demand_miss_wait",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
