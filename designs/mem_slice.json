{
  "top": "mem_slice",
  "files": [
    "rtl/clock_gate.v",
    "rtl/ecc_encode.v",
    "rtl/ecc_decode.v",
    "rtl/sram_data.v",
    "rtl/sram_check.v",
    "rtl/tile_bank.v",
    "rtl/tile_encode.v",
    "rtl/tile_fabric.v",
    "rtl/tile_read.v",
    "rtl/tile_row.v",
    "rtl/tile_tap.v",
    "rtl/mem_tile.v",
    "rtl/sram_queue.v",
    "rtl/seq_agen.v",
    "rtl/seq_fetch.v",
    "rtl/seq_issue.v",
    "rtl/seq_pattern_step.v",
    "rtl/seq_schedule.v",
    "rtl/mem_seq.v",
    "rtl/sync_2ff.v",
    "rtl/top_axi.v",
    "rtl/top_errors.v",
    "rtl/top_event_counter.v",
    "rtl/top_init.v",
    "rtl/top_regs.v",
    "rtl/top_reset.v",
    "rtl/top_spine_stage.v",
    "rtl/top_tile_errors.v",
    "rtl/mem_slice.v"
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
      "model/mem_slice_model.sv",
      "tb/mem_slice_tb.sv"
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
      "+test=axi_reset",
      "+test=axi",
      "+test=workload",
      "+test=random +seed=1 +rounds=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mem_slice_model.sv",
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
