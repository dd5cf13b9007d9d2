{
  "top": "gctx",
  "files": [
    "build/ordered/src/rtl/gctx_clock_gate.sv",
    "build/ordered/src/rtl/gctx_reset_sync.sv",
    "build/ordered/src/rtl/gctx_sram_bank.sv",
    "build/ordered/src/rtl/gctx_sram_map.sv",
    "build/ordered/src/rtl/gctx_sram_bitmap.sv",
    "build/ordered/src/rtl/gctx_sram_stage.sv",
    "build/ordered/src/rtl/gctx_clocks.sv",
    "build/ordered/src/rtl/gctx_axi.sv",
    "build/ordered/src/rtl/gctx_ctrl.sv",
    "build/ordered/src/rtl/gctx_drain_seq.sv",
    "build/ordered/src/rtl/gctx_intake.sv",
    "build/ordered/src/rtl/gctx_bank_slice.sv",
    "build/ordered/src/rtl/gctx_bitmap.sv",
    "build/ordered/src/rtl/gctx_owner.sv",
    "build/ordered/src/rtl/gctx_scanner.sv",
    "build/ordered/src/rtl/gctx_compactor.sv",
    "build/ordered/src/rtl/gctx_assembler.sv",
    "build/ordered/src/rtl/gctx_staging.sv",
    "build/ordered/src/rtl/gctx_mem.sv",
    "build/ordered/src/rtl/gctx_expander.sv",
    "build/ordered/src/rtl/gctx_replay.sv",
    "build/ordered/src/rtl/gctx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/ordered/src/tb/gctx_tb_pkg.sv",
      "build/ordered/src/tb/gctx_tb_axi.sv",
      "build/ordered/src/tb/gctx_tb_memory.sv",
      "build/ordered/src/tb/gctx_tb_downstream.sv",
      "build/ordered/src/tb/gctx_tb_intake.sv",
      "build/ordered/src/tb/gctx_tb_turnaround.sv",
      "build/ordered/src/tb/gctx_tb.sv"
    ],
    "inc": [
      "build/ordered/src/tb"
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
      "+test=random +seed=2",
      "+test=drain_skip"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/ordered/src/model/gctx_model.py",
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
      "constraints/gctx_fast_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
