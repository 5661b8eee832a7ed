{
  "top": "ce_array",
  "files": [
    "rtl/ce_pkg.sv",
    "rtl/ce_ahb_regs.sv",
    "rtl/ce_array.sv",
    "rtl/ce_basis_merge.sv",
    "rtl/ce_bcast_regs.sv",
    "rtl/ce_chain_adder.sv",
    "rtl/ce_clock_gate.sv",
    "rtl/ce_complex_mult.sv",
    "rtl/ce_core_ctrl.sv",
    "rtl/ce_gain_engine.sv",
    "rtl/ce_lane.sv",
    "rtl/ce_multiplier.sv",
    "rtl/ce_node.sv",
    "rtl/ce_node_ctrl.sv",
    "rtl/ce_node_memory.sv",
    "rtl/ce_pilot_in.sv",
    "rtl/ce_pilot_writer.sv",
    "rtl/ce_readout.sv",
    "rtl/ce_reciprocal.sv",
    "rtl/ce_reset_sync.sv",
    "rtl/ce_residual_scale.sv",
    "rtl/ce_scheduler.sv",
    "rtl/ce_spine.sv",
    "rtl/ce_sram_256x128.sv",
    "rtl/ce_sram_256x256.sv",
    "rtl/ce_sram_256x64.sv",
    "rtl/ce_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ce_array_tb",
    "files": [
      "model/ce_model.sv",
      "tb/ce_stimulus.sv",
      "tb/ce_array_if.sv",
      "tb/ce_bench.sv",
      "tb/ce_array_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+3",
      "+test=handshake",
      "+test=ahb",
      "+test=gaps",
      "+test=silent",
      "+test=case_a",
      "+test=backpressure",
      "+test=framing",
      "+test=reset_cdc",
      "+test=init_running"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ce_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256",
    "ce_node"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ce_array.mk",
    "sdc": [
      "constraints/ce_array.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subband_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
