{
  "top": "l1d_part",
  "files": [
    "build/respin_a/rtl/common/l1d_clock_gate.sv",
    "build/respin_a/rtl/common/l1d_sram_256x64.sv",
    "build/respin_a/rtl/common/l1d_sram_64x28.sv",
    "build/respin_a/rtl/part/l1d_core_port.sv",
    "build/respin_a/rtl/part/l1d_store_buf.sv",
    "build/respin_a/rtl/part/l1d_bank_arb.sv",
    "build/respin_a/rtl/part/l1d_lookup.sv",
    "build/respin_a/rtl/part/l1d_miss.sv",
    "build/respin_a/rtl/part/l1d_repart.sv",
    "build/respin_a/rtl/part/l1d_dma_port.sv",
    "build/respin_a/rtl/part/l1d_part.sv"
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
      "build/respin_a/rtl/common/l1d_rf_128x64.sv",
      "build/respin_a/rtl/top/l1d_link_pipe.sv",
      "build/respin_a/rtl/top/l1d_cfg_slave.sv",
      "build/respin_a/rtl/top/l1d_cfg.sv",
      "build/respin_a/rtl/top/l1d_victim_buf.sv",
      "build/respin_a/rtl/top/l1d_l2_master.sv",
      "build/respin_a/rtl/top/l1d_dma_slave.sv",
      "build/respin_a/rtl/top/l1d_top.sv",
      "build/respin_a/tb/l1d_top_tb.sv"
    ],
    "inc": [
      "build/respin_a/tb",
      "build/respin_a/model"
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
      "+test=registers",
      "+test=flush_dma",
      "+test=respin_a"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/respin_a/model/l1d_ref_pkg.sv",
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
    "figure": "bench_max_dma_read_wait",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
