{
  "top": "jinghu_dsp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/cluster_agu.sv",
    "rtl/cluster_alu.sv",
    "rtl/cluster_cfg.sv",
    "rtl/cluster_mul.sv",
    "rtl/cluster_regfile.sv",
    "rtl/cluster_sram_port.sv",
    "rtl/cluster_window.sv",
    "rtl/dsp_cluster.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x128.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bridge.sv",
    "rtl/core_regs.sv",
    "rtl/cfg_router.sv",
    "rtl/sequencer.sv",
    "rtl/decompressor.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/shm_request_station.sv",
    "rtl/shm_bank_stage.sv",
    "rtl/shm_return.sv",
    "rtl/shm_stream_agu.sv",
    "rtl/stall_ctrl.sv",
    "rtl/shm_system.sv",
    "rtl/jinghu_dsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "jinghu_dsp_tb",
    "files": [
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/jinghu_dsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=iir",
      "+test=paths",
      "+test=eq",
      "+test=conflicts",
      "+test=streams +seed=2",
      "+test=regs",
      "+test=pause +seed=3",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=smoke",
      "+test=patterns"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tile.py",
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": "tb/models/fakeram7_256x32.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    },
    {
      "name": "dsp_cluster"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jinghu_dsp/settings.tcl",
    "sdc": [
      "constraints/jinghu_dsp.func.sdc",
      "constraints/jinghu_dsp.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
