{
  "top": "mem_tile",
  "files": [
    "build/gather_base/rtl/clock_gate.v",
    "build/gather_base/rtl/ecc_encode.v",
    "build/gather_base/rtl/ecc_decode.v",
    "build/gather_base/rtl/sram_data.v",
    "build/gather_base/rtl/sram_check.v",
    "build/gather_base/rtl/tile_bank.v",
    "build/gather_base/rtl/tile_encode.v",
    "build/gather_base/rtl/tile_fabric.v",
    "build/gather_base/rtl/tile_read.v",
    "build/gather_base/rtl/tile_row.v",
    "build/gather_base/rtl/tile_tap.v",
    "build/gather_base/rtl/mem_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mem_slice_tb",
    "files": [
      "build/gather_base/rtl/sram_queue.v",
      "build/gather_base/rtl/seq_agen.v",
      "build/gather_base/rtl/seq_fetch.v",
      "build/gather_base/rtl/seq_issue.v",
      "build/gather_base/rtl/seq_pattern_step.v",
      "build/gather_base/rtl/seq_schedule.v",
      "build/gather_base/rtl/mem_seq.v",
      "build/gather_base/rtl/sync_2ff.v",
      "build/gather_base/rtl/top_axi.v",
      "build/gather_base/rtl/top_errors.v",
      "build/gather_base/rtl/top_event_counter.v",
      "build/gather_base/rtl/top_init.v",
      "build/gather_base/rtl/top_regs.v",
      "build/gather_base/rtl/top_reset.v",
      "build/gather_base/rtl/top_spine_stage.v",
      "build/gather_base/rtl/top_tile_errors.v",
      "build/gather_base/rtl/mem_slice.v",
      "build/gather_base/model/mem_slice_model.sv",
      "build/gather_base/tb/mem_slice_tb.sv"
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
      "+test=gather_base"
    ],
    "instance": "dut.u_tile0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/gather_base/model/mem_slice_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mem_tile/config.mk",
    "sdc": [
      "constraints/mem_tile.sdc"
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
