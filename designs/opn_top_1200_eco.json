{
  "top": "opn_top",
  "files": [
    "build/opn_top_1200_eco/src/rtl/opn_pkg.sv",
    "build/opn_top_1200_eco/src/rtl/opn_sync2.sv",
    "build/opn_top_1200_eco/src/rtl/opn_clock_gate.sv",
    "build/opn_top_1200_eco/src/rtl/opn_sram_bank.sv",
    "build/opn_top_1200_eco/src/rtl/opn_intake.sv",
    "build/opn_top_1200_eco/src/rtl/opn_exchange.sv",
    "build/opn_top_1200_eco/src/rtl/opn_staging.sv",
    "build/opn_top_1200_eco/src/rtl/opn_read_queue.sv",
    "build/opn_top_1200_eco/src/rtl/opn_bank_sched.sv",
    "build/opn_top_1200_eco/src/rtl/opn_read_select.sv",
    "build/opn_top_1200_eco/src/rtl/opn_conv_lzc.sv",
    "build/opn_top_1200_eco/src/rtl/opn_conv_fp_align.sv",
    "build/opn_top_1200_eco/src/rtl/opn_conv_fp_round.sv",
    "build/opn_top_1200_eco/src/rtl/opn_conv_fp_result.sv",
    "build/opn_top_1200_eco/src/rtl/opn_int_widen.sv",
    "build/opn_top_1200_eco/src/rtl/opn_fp_widen.sv",
    "build/opn_top_1200_eco/src/rtl/opn_int_narrow.sv",
    "build/opn_top_1200_eco/src/rtl/opn_fp_narrow.sv",
    "build/opn_top_1200_eco/src/rtl/opn_lane_convert.sv",
    "build/opn_top_1200_eco/src/rtl/opn_output.sv",
    "build/opn_top_1200_eco/src/rtl/opn_pair.sv",
    "build/opn_top_1200_eco/src/rtl/opn_reset_bypass.sv",
    "build/opn_top_1200_eco/src/rtl/opn_reset_ctrl.sv",
    "build/opn_top_1200_eco/src/rtl/opn_ring_station.sv",
    "build/opn_top_1200_eco/src/rtl/opn_ring_config.sv",
    "build/opn_top_1200_eco/src/rtl/opn_ring_snapshot.sv",
    "build/opn_top_1200_eco/src/rtl/opn_conflict_counters.sv",
    "build/opn_top_1200_eco/src/rtl/opn_ring.sv",
    "build/opn_top_1200_eco/src/rtl/opn_seq_decode.sv",
    "build/opn_top_1200_eco/src/rtl/opn_seq_classify.sv",
    "build/opn_top_1200_eco/src/rtl/opn_seq_accept.sv",
    "build/opn_top_1200_eco/src/rtl/opn_seq_beats.sv",
    "build/opn_top_1200_eco/src/rtl/opn_seq_credits.sv",
    "build/opn_top_1200_eco/src/rtl/opn_seq_scoreboard.sv",
    "build/opn_top_1200_eco/src/rtl/opn_seq_balance.sv",
    "build/opn_top_1200_eco/src/rtl/opn_sequencer.sv",
    "build/opn_top_1200_eco/src/rtl/opn_shuffle.sv",
    "build/opn_top_1200_eco/src/rtl/opn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opn_tb",
    "files": [
      "build/opn_top_1200_eco/src/model/opn_model_pkg.sv",
      "build/opn_top_1200_eco/src/tb/opn_tb_core.sv",
      "build/opn_top_1200_eco/src/tb/opn_tb_ring.sv",
      "build/opn_top_1200_eco/src/tb/opn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=edges",
      "+test=conflicts",
      "+test=credits",
      "+test=hazards",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=op_port",
      "+test=credit_guard",
      "+test=snapshot_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/opn_top_1200_eco/src/model/opn_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "opn_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco_1200/snapshot_clear.tcl",
    "sdc": [
      "build/opn_top_1200_eco/src/constraints/opn_top_1200.func.sdc"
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
