{
  "top": "det_top",
  "files": [
    "rtl/det_apb_regs.v",
    "rtl/det_branch.v",
    "rtl/det_branch_store.v",
    "rtl/det_bundle_store.v",
    "rtl/det_bus_stage.v",
    "rtl/det_bw_in.v",
    "rtl/det_clock_gate.v",
    "rtl/det_cmac_lane.v",
    "rtl/det_demap.v",
    "rtl/det_layer_chain.v",
    "rtl/det_list.v",
    "rtl/det_llr_out.v",
    "rtl/det_merge.v",
    "rtl/det_pipe.v",
    "rtl/det_prior_buf.v",
    "rtl/det_prior_conv.v",
    "rtl/det_prior_dim.v",
    "rtl/det_prior_in.v",
    "rtl/det_prior_xfer.v",
    "rtl/det_ram_256x128.v",
    "rtl/det_recip.v",
    "rtl/det_reset_stage.v",
    "rtl/det_reset_sync.v",
    "rtl/det_run_ctrl.v",
    "rtl/det_smp_in.v",
    "rtl/det_sram_256x64.v",
    "rtl/det_stage_reg.v",
    "rtl/det_sync.v",
    "rtl/det_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "det_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "det_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "det_top_tb",
    "files": [
      "tb/fakeram_256x64.v",
      "tb/det_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=backpressure",
      "+test=gaps",
      "+test=config_change",
      "+test=two_jobs",
      "+test=slot_rewrite",
      "+test=reset_det",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_xfer",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/det_model.py",
  "macros": [
    "fakeram_256x64",
    "det_branch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/det_top/setup.tcl",
    "sdc": [
      "constraints/det_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of high-speed fixed-point dividers on FPGA"
    ]
  }
}
