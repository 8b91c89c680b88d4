{
  "top": "imr_top",
  "files": [
    "build/fix/src/rtl/imr_pkg.sv",
    "build/fix/src/rtl/imr_sync.sv",
    "build/fix/src/rtl/imr_rst_sync.sv",
    "build/fix/src/rtl/imr_icg.sv",
    "build/fix/src/rtl/imr_sram_lb.sv",
    "build/fix/src/rtl/imr_sram_store.sv",
    "build/fix/src/rtl/imr_sram_tpl.sv",
    "build/fix/src/rtl/imr_collar_sp.sv",
    "build/fix/src/rtl/imr_collar_rf.sv",
    "build/fix/src/rtl/imr_mbist.sv",
    "build/fix/src/rtl/imr_memories.sv",
    "build/fix/src/rtl/imr_regs.sv",
    "build/fix/src/rtl/imr_writer.sv",
    "build/fix/src/rtl/imr_loader.sv",
    "build/fix/src/rtl/imr_flatpred.sv",
    "build/fix/src/rtl/imr_lane.sv",
    "build/fix/src/rtl/imr_sorter.sv",
    "build/fix/src/rtl/imr_seq.sv",
    "build/fix/src/rtl/imr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imr_tb",
    "files": [
      "model/imr_model_pkg.sv",
      "build/fix/src/tb/imr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+period_ns=0.90625 +test=workload",
      "+period_ns=0.90625 +test=latency16,stream16,row_start_latency",
      "+period_ns=0.90625 +test=edges",
      "+period_ns=0.90625 +test=narrow,picture_end_list",
      "+period_ns=0.90625 +test=ctu_row",
      "+period_ns=0.90625 +test=malformed,geom_order,origin_lost",
      "+period_ns=0.90625 +test=backpressure",
      "+period_ns=0.90625 +test=core_reset,core_reset_config,mbist_core_reset",
      "+period_ns=0.90625 +test=cfg_reset,cfg_copy_reset,mbist_cfg_reset",
      "+period_ns=0.90625 +test=registers,mbist_restart,mbist_abort,mbist_first_cu,mbist_during_cu,mbist_reenable",
      "+period_ns=0.90625 +test=mbist,mbist_stop_fault +fault=3 +fault_ns=15000 +fault_ones_ns=20000 +fault_zeros_ns=25000",
      "+period_ns=0.90625 +test=mbist_macros,mbist_stop +fault_each_ns=906 +fault_turn_ns=2719"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/function.rst",
  "model": "model/imr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_fix.mk",
    "sdc": [
      "constraints/imr_fix_func.sdc"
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
