{
  "top": "gctx",
  "files": [
    "rtl/gctx_clock_gate.sv",
    "rtl/gctx_reset_sync.sv",
    "rtl/gctx_sram_bank.sv",
    "rtl/gctx_sram_map.sv",
    "rtl/gctx_sram_bitmap.sv",
    "rtl/gctx_sram_stage.sv",
    "rtl/gctx_clocks.sv",
    "rtl/gctx_axi.sv",
    "rtl/gctx_ctrl.sv",
    "rtl/gctx_drain_seq.sv",
    "rtl/gctx_intake.sv",
    "rtl/gctx_bank_slice.sv",
    "rtl/gctx_bitmap.sv",
    "rtl/gctx_owner.sv",
    "rtl/gctx_scanner.sv",
    "rtl/gctx_compactor.sv",
    "rtl/gctx_assembler.sv",
    "rtl/gctx_staging.sv",
    "rtl/gctx_mem.sv",
    "rtl/gctx_expander.sv",
    "rtl/gctx_replay.sv",
    "rtl/gctx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gctx_tb",
    "files": [
      "macros/fakeram7_256x34.v",
      "macros/fakeram7_64x28.v",
      "macros/fakeram7_64x256.v",
      "macros/fakeregfile_64x64.v",
      "macros/ICGx1_ASAP7_75t_L.v",
      "tb/gctx_tb_pkg.sv",
      "tb/gctx_tb_axi.sv",
      "tb/gctx_tb_memory.sv",
      "tb/gctx_tb_downstream.sv",
      "tb/gctx_tb_intake.sv",
      "tb/gctx_tb_turnaround.sv",
      "tb/gctx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=sparse",
      "+test=parity",
      "+test=drain_errors",
      "+test=page_map",
      "+test=main_reset",
      "+test=ctl_reset",
      "+test=restore_length",
      "+test=commands",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/gctx_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/gctx_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
