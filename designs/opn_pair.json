{
  "top": "opn_pair",
  "files": [
    "build/src/rtl/opn_pkg.sv",
    "build/src/rtl/opn_clock_gate.sv",
    "build/src/rtl/opn_sram_bank.sv",
    "build/src/rtl/opn_intake.sv",
    "build/src/rtl/opn_exchange.sv",
    "build/src/rtl/opn_staging.sv",
    "build/src/rtl/opn_read_queue.sv",
    "build/src/rtl/opn_bank_sched.sv",
    "build/src/rtl/opn_read_select.sv",
    "build/src/rtl/opn_conv_lzc.sv",
    "build/src/rtl/opn_conv_fp_align.sv",
    "build/src/rtl/opn_conv_fp_round.sv",
    "build/src/rtl/opn_conv_fp_result.sv",
    "build/src/rtl/opn_int_widen.sv",
    "build/src/rtl/opn_fp_widen.sv",
    "build/src/rtl/opn_int_narrow.sv",
    "build/src/rtl/opn_fp_narrow.sv",
    "build/src/rtl/opn_lane_convert.sv",
    "build/src/rtl/opn_output.sv",
    "build/src/rtl/opn_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "opn_tb",
    "instance": "dut.u_pair_a",
    "files": [
      "build/src/rtl/opn_sync2.sv",
      "build/src/rtl/opn_reset_bypass.sv",
      "build/src/rtl/opn_reset_ctrl.sv",
      "build/src/rtl/opn_ring_station.sv",
      "build/src/rtl/opn_ring_config.sv",
      "build/src/rtl/opn_ring_snapshot.sv",
      "build/src/rtl/opn_conflict_counters.sv",
      "build/src/rtl/opn_ring.sv",
      "build/src/rtl/opn_seq_decode.sv",
      "build/src/rtl/opn_seq_classify.sv",
      "build/src/rtl/opn_seq_accept.sv",
      "build/src/rtl/opn_seq_beats.sv",
      "build/src/rtl/opn_seq_credits.sv",
      "build/src/rtl/opn_seq_scoreboard.sv",
      "build/src/rtl/opn_seq_balance.sv",
      "build/src/rtl/opn_sequencer.sv",
      "build/src/rtl/opn_shuffle.sv",
      "build/src/rtl/opn_top.sv",
      "build/src/model/opn_model_pkg.sv",
      "build/src/tb/opn_tb_core.sv",
      "build/src/tb/opn_tb_ring.sv",
      "build/src/tb/opn_tb.sv"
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
      "+test=op_port"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/src/model/opn_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/opn_pair.tcl",
    "sdc": [
      "constraints/opn_pair.func.sdc"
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
