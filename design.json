{
  "top": "bcp_engine",
  "files": [
    "rtl/bcp_pkg.sv",
    "rtl/bcp_sync.sv",
    "rtl/bcp_reset_sync.sv",
    "rtl/bcp_clock_gate.sv",
    "rtl/bcp_clock_mux.sv",
    "rtl/bcp_sram_256x64.sv",
    "rtl/bcp_sram_256x128.sv",
    "rtl/bcp_sram_32x46.sv",
    "rtl/bcp_apb.sv",
    "rtl/bcp_regs.sv",
    "rtl/bcp_assign_table.sv",
    "rtl/bcp_watch_bank.sv",
    "rtl/bcp_clause_bank.sv",
    "rtl/bcp_fetch_xbar.sv",
    "rtl/bcp_relink_xbar.sv",
    "rtl/bcp_handback_queue.sv",
    "rtl/bcp_walker.sv",
    "rtl/bcp_trail.sv",
    "rtl/bcp_imp_out.sv",
    "rtl/bcp_load.sv",
    "rtl/bcp_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    }
  ],
  "bench": {
    "top": "bcp_tb",
    "files": [
      "tb/bcp_tb_pkg.sv",
      "tb/bcp_db.sv",
      "tb/bcp_checker.sv",
      "tb/bcp_apb_master.sv",
      "tb/bcp_perf_probe.sv",
      "tb/bcp_tb.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_32x46.sv",
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/bench",
      "tests/cases/capacity"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=relink",
      "+test=errors",
      "+test=table",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=2 +heavy",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4",
      "+test=reset_both +seed=5",
      "+test=workload",
      "+test=testmode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bcp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/bcp_engine.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
