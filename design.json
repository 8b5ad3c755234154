{
  "top": "vshader",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/scalar_unit.sv",
    "rtl/mac_lane.sv",
    "rtl/dot_tree.sv",
    "rtl/writeback.sv",
    "rtl/operand_stage.sv",
    "rtl/temp_regfile.sv",
    "rtl/sequencer.sv",
    "rtl/input_buffer.sv",
    "rtl/output_buffer.sv",
    "rtl/reg_port.sv",
    "rtl/vshader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vshader_tb",
    "files": [
      "tb/vshader_tb_pkg.sv",
      "tb/vshader_tb_if.sv",
      "tb/vshader_tb_host.sv",
      "tb/vshader_tb_tests.sv",
      "tb/vshader_tb_source.sv",
      "tb/vshader_tb_sink.sv",
      "tb/vshader_tb_checks.sv",
      "tb/vshader_tb_known.sv",
      "tb/vshader_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=datapath",
      "+test=loops",
      "+test=scalar",
      "+test=backpressure",
      "+test=regs",
      "+test=partial",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vshader_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vshader_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vertex_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
