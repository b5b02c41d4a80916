{
  "top": "det_top",
  "files": [
    "rtl/det_sync.v",
    "rtl/det_reset_sync.v",
    "rtl/det_clock_gate.v",
    "rtl/det_sram_256x64.v",
    "rtl/det_ram_256x128.v",
    "rtl/det_*.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "det_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "det_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "det_top_tb",
    "files": ["tb/fakeram_256x64.v", "tb/det_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/det_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/det_top/setup.tcl", "sdc": ["constraints/det_top/func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Implementation of high-speed fixed-point dividers on FPGA"]}
}
