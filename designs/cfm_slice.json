{
  "top": "cfm_slice",
  "files": [
    "rtl/cfm_pkg.sv",
    "rtl/cfm_slice_pkg.sv",
    "rtl/cfm_sram_256x64.sv",
    "rtl/cfm_sram_256x128.sv",
    "rtl/cfm_sram_collar.sv",
    "rtl/cfm_mbist_ctrl.sv",
    "rtl/cfm_clock_gate.sv",
    "rtl/cfm_sync.sv",
    "rtl/cfm_reset_sync.sv",
    "rtl/cfm_add_lane.sv",
    "rtl/cfm_slice_queue.sv",
    "rtl/cfm_slice_match.sv",
    "rtl/cfm_slice_slots.sv",
    "rtl/cfm_slice_buffer.sv",
    "rtl/cfm_slice_output.sv",
    "rtl/cfm_slice.sv"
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
    "top": "cfm_tb",
    "files": [
      "rtl/cfm_async_register.sv",
      "rtl/cfm_tap.sv",
      "rtl/cfm_top_fifo.sv",
      "rtl/cfm_top_hash.sv",
      "rtl/cfm_top_ingress.sv",
      "rtl/cfm_top_spill.sv",
      "rtl/cfm_top_post.sv",
      "rtl/cfm_top_command.sv",
      "rtl/cfm_top_return.sv",
      "rtl/cfm_top_merge.sv",
      "rtl/cfm_top_out.sv",
      "rtl/cfm_top_release.sv",
      "rtl/cfm_top_regs.sv",
      "rtl/cfm_top_ahb.sv",
      "rtl/cfm_top_mbist.sv",
      "rtl/cfm_top.sv",
      "tb/cfm_ref_pkg.sv",
      "tb/cfm_stimulus_pkg.sv",
      "tb/cfm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=bf16",
      "+test=early",
      "+test=exhaust,waiting_post,cancel_slot",
      "+test=cancel,cancel_held",
      "+test=backpressure",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_release",
      "+test=reset_ahb,ahb_after_reset",
      "+test=bist",
      "+test=murphi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cfm_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfm_slice/config.mk",
    "sdc": [
      "constraints/cfm_slice/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
