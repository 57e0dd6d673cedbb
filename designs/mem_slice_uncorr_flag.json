{
  "top": "mem_slice",
  "files": [
    "build/uncorr_flag/rtl/clock_gate.v",
    "build/uncorr_flag/rtl/ecc_encode.v",
    "build/uncorr_flag/rtl/ecc_decode.v",
    "build/uncorr_flag/rtl/sram_data.v",
    "build/uncorr_flag/rtl/sram_check.v",
    "build/uncorr_flag/rtl/tile_bank.v",
    "build/uncorr_flag/rtl/tile_encode.v",
    "build/uncorr_flag/rtl/tile_fabric.v",
    "build/uncorr_flag/rtl/tile_read.v",
    "build/uncorr_flag/rtl/tile_row.v",
    "build/uncorr_flag/rtl/tile_tap.v",
    "build/uncorr_flag/rtl/mem_tile.v",
    "build/uncorr_flag/rtl/sram_queue.v",
    "build/uncorr_flag/rtl/seq_agen.v",
    "build/uncorr_flag/rtl/seq_fetch.v",
    "build/uncorr_flag/rtl/seq_issue.v",
    "build/uncorr_flag/rtl/seq_pattern_step.v",
    "build/uncorr_flag/rtl/seq_schedule.v",
    "build/uncorr_flag/rtl/mem_seq.v",
    "build/uncorr_flag/rtl/sync_2ff.v",
    "build/uncorr_flag/rtl/top_axi.v",
    "build/uncorr_flag/rtl/top_errors.v",
    "build/uncorr_flag/rtl/top_event_counter.v",
    "build/uncorr_flag/rtl/top_init.v",
    "build/uncorr_flag/rtl/top_regs.v",
    "build/uncorr_flag/rtl/top_reset.v",
    "build/uncorr_flag/rtl/top_spine_stage.v",
    "build/uncorr_flag/rtl/top_tile_errors.v",
    "build/uncorr_flag/rtl/mem_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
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
    "top": "mem_slice_tb",
    "files": [
      "build/uncorr_flag/model/mem_slice_model.sv",
      "build/uncorr_flag/tb/mem_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=init",
      "+test=schedule",
      "+test=ecc",
      "+test=conflict",
      "+test=sync",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=axi",
      "+test=workload",
      "+test=random +seed=1 +rounds=2",
      "+test=uerr_flags"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/uncorr_flag/model/mem_slice_model.sv",
  "macros": [
    "mem_tile",
    "mem_seq",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mem_slice/config.mk",
    "sdc": [
      "constraints/mem_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
