{
  "top": "l1d",
  "files": [
    "rtl/l1d_clock_gate.v",
    "rtl/l1d_sram.v",
    "rtl/l1d_sync.v",
    "rtl/l1d_reset_sync.v",
    "rtl/l1d_bank_tags.v",
    "rtl/l1d_bank_pred.v",
    "rtl/l1d_bank_plru.v",
    "rtl/l1d_bank_fill.v",
    "rtl/l1d_bank_data.v",
    "rtl/l1d_bank.v",
    "rtl/l1d_agu.v",
    "rtl/l1d_fifth.v",
    "rtl/l1d_dtlb.v",
    "rtl/l1d_arb.v",
    "rtl/l1d_bank_req.v",
    "rtl/l1d_tlbmiss.v",
    "rtl/l1d_shadow.v",
    "rtl/l1d_xbar.v",
    "rtl/l1d_missq.v",
    "rtl/l1d_retrain.v",
    "rtl/l1d_writeback.v",
    "rtl/l1d_regs.v",
    "rtl/l1d.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1d_tb",
    "files": [
      "tb/l1d_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=ports",
      "+test=splits",
      "+test=predict",
      "+test=misses",
      "+test=dtlb",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=ways",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l1d_ref.sv",
  "macros": [
    "fakeram_256x64",
    "l1d_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d/setup.tcl",
    "sdc": [
      "constraints/l1d.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}