{
  "top": "hsr_top",
  "files": [
    "rtl/hsr_clock_gate.sv",
    "rtl/hsr_sram_64x64.sv",
    "rtl/hsr_bank_queue.sv",
    "rtl/hsr_bank_ages.sv",
    "rtl/hsr_bank_dir.sv",
    "rtl/hsr_bank_pages.sv",
    "rtl/hsr_bank_pool.sv",
    "rtl/hsr_bank_pipe.sv",
    "rtl/hsr_bank_walker.sv",
    "rtl/hsr_bank.sv",
    "rtl/hsr_reset.sv",
    "rtl/hsr_skid.sv",
    "rtl/hsr_ingress.sv",
    "rtl/hsr_receive.sv",
    "rtl/hsr_south_pair.sv",
    "rtl/hsr_egress.sv",
    "rtl/hsr_l1_pipe.sv",
    "rtl/hsr_axi_slave.sv",
    "rtl/hsr_regs.sv",
    "rtl/hsr_spine.sv",
    "rtl/hsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hsr_tb",
    "files": [
      "tb/hsr_ref_model.sv",
      "tb/hsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2 +then=warp_turns",
      "+test=merge +seed=3",
      "+test=evict +seed=4 +then=limit_zero",
      "+test=pages +seed=5 +then=page_draws",
      "+test=backpressure +seed=6 +then=stall_edges",
      "+test=flush +seed=7 +then=scan_timing",
      "+test=random +seed=8",
      "+test=axi +seed=9",
      "+test=reset_core +seed=10 +then=reset_phase",
      "+test=reset_axi +seed=11",
      "+test=reset_both +seed=12 +seeds=21,84"
    ],
    "defines": {
      "HSR_DIR_WAYS": "8"
    }
  },
  "spec": "doc/specification.rst",
  "model": "tb/hsr_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "hsr_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hsr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "HSR_DIR_WAYS": "8"
  }
}
