{
  "top": "hsr_bank",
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
    "rtl/hsr_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hsr_tb",
    "files": [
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
      "rtl/hsr_top.sv",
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
      "+test=backpressure +seed=6",
      "+test=flush +seed=7 +then=scan_timing",
      "+test=random +seed=8",
      "+test=axi +seed=9",
      "+test=reset_core +seed=10 +then=reset_phase",
      "+test=reset_axi +seed=11",
      "+test=reset_both +seed=12 +seeds=21,84"
    ],
    "instance": "dut.u_bank_ne",
    "defines": {
      "HSR_DIR_WAYS": "8"
    }
  },
  "spec": "doc/specification.rst",
  "model": "tb/hsr_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hsr_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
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
