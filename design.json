{
  "top": "tdec",
  "files": [
    "rtl/tdec_apb_core_side.sv",
    "rtl/tdec_apb_regs.sv",
    "rtl/tdec_apb_slave.sv",
    "rtl/tdec_axi_slice.sv",
    "rtl/tdec_bank.sv",
    "rtl/tdec_clock_gate.sv",
    "rtl/tdec_combine_buffer.sv",
    "rtl/tdec_combiner.sv",
    "rtl/tdec_combiner_sequence.sv",
    "rtl/tdec_crossbar.sv",
    "rtl/tdec_crossbar_mod_add.sv",
    "rtl/tdec_crossbar_setup.sv",
    "rtl/tdec_early_stop.sv",
    "rtl/tdec_early_stop_crc.sv",
    "rtl/tdec_early_stop_output.sv",
    "rtl/tdec_early_stop_packer.sv",
    "rtl/tdec_early_stop_segment.sv",
    "rtl/tdec_engine.sv",
    "rtl/tdec_engine_acs.sv",
    "rtl/tdec_engine_boundary.sv",
    "rtl/tdec_engine_branch.sv",
    "rtl/tdec_engine_buffer.sv",
    "rtl/tdec_engine_control.sv",
    "rtl/tdec_engine_llr.sv",
    "rtl/tdec_engine_store.sv",
    "rtl/tdec_engine_trellis.sv",
    "rtl/tdec_gated_register.sv",
    "rtl/tdec_loader.sv",
    "rtl/tdec_loader_columns.sv",
    "rtl/tdec_loader_modadd.sv",
    "rtl/tdec_loader_setup.sv",
    "rtl/tdec_loader_tail.sv",
    "rtl/tdec_loader_walker.sv",
    "rtl/tdec_qpp.sv",
    "rtl/tdec_reset_sync.sv",
    "rtl/tdec_scheduler.sv",
    "rtl/tdec_sram_sp512x64.sv",
    "rtl/tdec_sram_tp512x32.sv",
    "rtl/tdec_sync.sv",
    "rtl/tdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "apb_pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdec_tb",
    "files": [
      "tb/tdec_tb_channel.sv",
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passthrough +seed=1",
      "+test=sizes",
      "+test=fail_then_pass",
      "+test=checkpoints",
      "+test=stream",
      "+test=resets +seed=3",
      "+test=registers",
      "+test=limits",
      "+test=copy_rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tdec_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
