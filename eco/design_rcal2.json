{
  "top": "rcal",
  "defines": {
    "RCAL_LANES": 2
  },
  "files": [
    "build/eco-source/rtl/lane_pkg.sv",
    "build/eco-source/rtl/reset_sync.sv",
    "build/eco-source/rtl/clock_gate.sv",
    "build/eco-source/rtl/clock_mux.sv",
    "build/eco-source/rtl/sram_256x128.sv",
    "build/eco-source/rtl/clkrst.sv",
    "build/eco-source/rtl/ingest.sv",
    "build/eco-source/rtl/bank.sv",
    "build/eco-source/rtl/gather.sv",
    "build/eco-source/rtl/mult18.sv",
    "build/eco-source/rtl/recip.sv",
    "build/eco-source/rtl/lane_slice.sv",
    "build/eco-source/rtl/lane_seq.sv",
    "build/eco-source/rtl/lane_core.sv",
    "build/eco-source/rtl/lane.sv",
    "build/eco-source/rtl/smoother.sv",
    "build/eco-source/rtl/coef.sv",
    "build/eco-source/rtl/apply.sv",
    "build/eco-source/rtl/regs.sv",
    "build/eco-source/rtl/regs_bridge.sv",
    "build/eco-source/rtl/rcal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "aclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_rcal",
    "files": [
      "model/rcal_model_pkg.sv",
      "tb/rcal_tb_pkg.sv",
      "tb/tb_rcal.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1",
      "+test=arithmetic",
      "+test=edges",
      "+test=sequencing",
      "+test=backpressure",
      "+test=collisions",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=held",
      "+test=held_timing",
      "+test=held_events"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rcal_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_group",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}