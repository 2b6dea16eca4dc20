{
  "top": "tirano_prs",
  "files": [
    "rtl/prs_sync.v",
    "rtl/prs_reset_sync.v",
    "rtl/prs_clock_gate.v",
    "rtl/prs_sram_64x256.v",
    "rtl/prs_rf_64x64.v",
    "rtl/prs_rf_32x46.v",
    "rtl/prs_ingress.v",
    "rtl/prs_pass_arbiter.v",
    "rtl/prs_header_buffer.v",
    "rtl/prs_context_store.v",
    "rtl/prs_realign.v",
    "rtl/prs_parse_step.v",
    "rtl/prs_transition_table.v",
    "rtl/prs_result_assembly.v",
    "rtl/prs_apb_regs.v",
    "rtl/prs_mbist.v",
    "rtl/prs_tap.v",
    "rtl/tirano_prs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_tirano_prs",
    "files": [
      "model/prs_model.sv",
      "tb/prs_graph_pkg.sv",
      "tb/tb_tirano_prs.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,result_rate",
      "+test=bist",
      "+test=bist_fault,bist_reselect +fault_fakeregfile_32x46",
      "+test=stacks128",
      "+test=stacks256",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tables",
      "+test=resets,reset_cut",
      "+test=bist_traffic,bist_stopped",
      "+test=slot_reuse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prs_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tirano_prs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_passes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "P4FPGA Expedition (slides), section Parser"
    ]
  }
}
