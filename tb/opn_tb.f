rtl/opn_pkg.sv
rtl/opn_sync2.sv
rtl/opn_clock_gate.sv
rtl/opn_sram_bank.sv
rtl/opn_intake.sv
rtl/opn_exchange.sv
rtl/opn_staging.sv
rtl/opn_read_queue.sv
rtl/opn_bank_sched.sv
rtl/opn_read_select.sv
rtl/opn_conv_lzc.sv
rtl/opn_conv_fp_align.sv
rtl/opn_conv_fp_round.sv
rtl/opn_conv_fp_result.sv
rtl/opn_int_widen.sv
rtl/opn_fp_widen.sv
rtl/opn_int_narrow.sv
rtl/opn_fp_narrow.sv
rtl/opn_lane_convert.sv
rtl/opn_output.sv
rtl/opn_pair.sv
rtl/opn_reset_bypass.sv
rtl/opn_reset_ctrl.sv
rtl/opn_ring_station.sv
rtl/opn_ring_config.sv
rtl/opn_ring_snapshot.sv
rtl/opn_conflict_counters.sv
rtl/opn_ring.sv
rtl/opn_seq_decode.sv
rtl/opn_seq_classify.sv
rtl/opn_seq_accept.sv
rtl/opn_seq_beats.sv
rtl/opn_seq_credits.sv
rtl/opn_seq_scoreboard.sv
rtl/opn_seq_balance.sv
rtl/opn_sequencer.sv
rtl/opn_shuffle.sv
rtl/opn_top.sv
sim/ICGx1_ASAP7_75t_L.sv
sim/INVx1_ASAP7_75t_L.sv
sim/AO22x1_ASAP7_75t_L.sv
sim/fakeregfile_64x64.sv
model/opn_model_pkg.sv
tb/opn_tb_core.sv
tb/opn_tb_ring.sv
tb/opn_tb.sv
