{
  "top": "hsb",
  "files": [
    "rtl/hsb_sync.sv",
    "rtl/hsb_reset_sync.sv",
    "rtl/hsb_clock_gate.sv",
    "rtl/hsb_sram.sv",
    "rtl/hsb_fifo.sv",
    "rtl/hsb_arbiter.sv",
    "rtl/hsb_pending_table.sv",
    "rtl/hsb_bank.sv",
    "rtl/hsb_read_return.sv",
    "rtl/hsb_ingress.sv",
    "rtl/hsb_addr_gen.sv",
    "rtl/hsb_combine.sv",
    "rtl/hsb_dec_port.sv",
    "rtl/hsb_regs.sv",
    "rtl/hsb_reg_port.sv",
    "rtl/hsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_reg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsb_tb",
    "files": [
      "tb/hsb_model.sv",
      "tb/hsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=random +seed=3",
      "+test=r1_order,cr1_wait +seed=4",
      "+test=r2_first_lap,r3_rounding +seed=5",
      "+test=short_core_reset,core_reset_access,entry_at_accept,full_rate +seed=13",
      "+test=r4_short_process +seed=7",
      "+test=r5_resets +seed=8",
      "+test=r7_debug +seed=9",
      "+test=registers +seed=10",
      "+test=backpressure +seed=11",
      "+test=review2 +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hsb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hsb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}