{
  "top": "rcal",
  "files": ["rtl/lane_pkg.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv", "rtl/clock_mux.sv", "rtl/sram_256x128.sv", "rtl/clkrst.sv", "rtl/ingest.sv", "rtl/bank.sv", "rtl/gather.sv", "rtl/mult18.sv", "rtl/recip.sv", "rtl/lane_slice.sv", "rtl/lane_seq.sv", "rtl/lane_core.sv", "rtl/lane.sv", "rtl/smoother.sv", "rtl/coef.sv", "rtl/apply.sv", "rtl/regs.sv", "rtl/regs_bridge.sv", "rtl/rcal.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "aclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_rcal",
    "files": ["model/rcal_model_pkg.sv", "tb/rcal_tb_pkg.sv", "tb/tb_rcal.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=r1", "+test=arithmetic", "+test=edges", "+test=sequencing", "+test=backpressure", "+test=collisions", "+test=registers", "+test=resets +verilator+rand+reset+2 +verilator+seed+7", "+test=held", "+test=held_timing", "+test=held_events"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rcal_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "lane_cycles_per_group", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
