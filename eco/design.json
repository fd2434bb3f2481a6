{
  "top": "tdec",
  "files": [
    "build/eco/src/rtl/tdec_apb_core_side.sv",
    "build/eco/src/rtl/tdec_apb_regs.sv",
    "build/eco/src/rtl/tdec_apb_slave.sv",
    "build/eco/src/rtl/tdec_axi_slice.sv",
    "build/eco/src/rtl/tdec_bank.sv",
    "build/eco/src/rtl/tdec_clock_gate.sv",
    "build/eco/src/rtl/tdec_combine_buffer.sv",
    "build/eco/src/rtl/tdec_combiner.sv",
    "build/eco/src/rtl/tdec_combiner_sequence.sv",
    "build/eco/src/rtl/tdec_crossbar.sv",
    "build/eco/src/rtl/tdec_crossbar_mod_add.sv",
    "build/eco/src/rtl/tdec_crossbar_setup.sv",
    "build/eco/src/rtl/tdec_early_stop.sv",
    "build/eco/src/rtl/tdec_early_stop_crc.sv",
    "build/eco/src/rtl/tdec_early_stop_output.sv",
    "build/eco/src/rtl/tdec_early_stop_packer.sv",
    "build/eco/src/rtl/tdec_early_stop_segment.sv",
    "build/eco/src/rtl/tdec_engine.sv",
    "build/eco/src/rtl/tdec_engine_acs.sv",
    "build/eco/src/rtl/tdec_engine_boundary.sv",
    "build/eco/src/rtl/tdec_engine_branch.sv",
    "build/eco/src/rtl/tdec_engine_buffer.sv",
    "build/eco/src/rtl/tdec_engine_control.sv",
    "build/eco/src/rtl/tdec_engine_llr.sv",
    "build/eco/src/rtl/tdec_engine_store.sv",
    "build/eco/src/rtl/tdec_engine_trellis.sv",
    "build/eco/src/rtl/tdec_gated_register.sv",
    "build/eco/src/rtl/tdec_loader.sv",
    "build/eco/src/rtl/tdec_loader_columns.sv",
    "build/eco/src/rtl/tdec_loader_modadd.sv",
    "build/eco/src/rtl/tdec_loader_setup.sv",
    "build/eco/src/rtl/tdec_loader_tail.sv",
    "build/eco/src/rtl/tdec_loader_walker.sv",
    "build/eco/src/rtl/tdec_qpp.sv",
    "build/eco/src/rtl/tdec_reset_sync.sv",
    "build/eco/src/rtl/tdec_scheduler.sv",
    "build/eco/src/rtl/tdec_sram_sp512x64.sv",
    "build/eco/src/rtl/tdec_sram_tp512x32.sv",
    "build/eco/src/rtl/tdec_sync.sv",
    "build/eco/src/rtl/tdec.sv"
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
      "build/eco/src/tb/tdec_tb_channel.sv",
      "build/eco/src/tb/tdec_tb.sv"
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
      "+test=copy_rate",
      "+test=zero_guard",
      "+test=zero_control"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/__init__.py",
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
