{
  "top": "jam_match",
  "files": [
    "rtl/common/jam_clock_gate.v",
    "rtl/common/jam_reset_sync.v",
    "rtl/common/jam_sram_256x32.v",
    "rtl/common/jam_sram_64x64.v",
    "rtl/match/jam_match.v",
    "rtl/match/jam_match_actions.v",
    "rtl/match/jam_match_compare.v",
    "rtl/match/jam_match_config.v",
    "rtl/match/jam_match_lanes.v",
    "rtl/match/jam_match_log.v",
    "rtl/match/jam_match_replay.v",
    "rtl/match/jam_match_rules.v",
    "rtl/match/jam_match_segment.v",
    "rtl/match/jam_match_tracker.v",
    "rtl/match/jam_match_trigger.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jam_tb",
    "files": [
      "rtl/slice/jam_slice.v",
      "rtl/slice/jam_slice_align.v",
      "rtl/slice/jam_slice_control.v",
      "rtl/slice/jam_slice_correct.v",
      "rtl/slice/jam_slice_crc.v",
      "rtl/slice/jam_slice_delay_line.v",
      "rtl/slice/jam_slice_fix_locate.v",
      "rtl/slice/jam_slice_header.v",
      "rtl/slice/jam_slice_replace_table.v",
      "rtl/slice/jam_slice_rewrite.v",
      "rtl/slice/jam_slice_stage.v",
      "rtl/slice/jam_slice_syndrome.v",
      "rtl/slice/jam_slice_tail_mask.v",
      "rtl/slice/jam_slice_tx.v",
      "rtl/top/jam_crc_check.v",
      "rtl/top/jam_crc_multiply.v",
      "rtl/top/jam_crc_parity.v",
      "rtl/top/jam_fec_decode.v",
      "rtl/top/jam_flit_lock.v",
      "rtl/top/jam_gf_log.v",
      "rtl/top/jam_gf_multiply.v",
      "rtl/top/jam_reset_pipe.v",
      "rtl/top/jam_top.v",
      "rtl/top/jam_trigger_pipe.v",
      "tb/jam_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=replay",
      "+test=config",
      "+test=lock",
      "+test=gaps",
      "+test=reset",
      "+test=dense",
      "+test=workload",
      "+test=failed_replay",
      "+test=rules",
      "+test=replay_rules"
    ],
    "instance": "dut.u_match"
  },
  "spec": "doc/plan.rst",
  "model": "model/jam_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jam_match.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}