{
  "top": "ste_top",
  "files": [
    "rtl/sha_csa.sv",
    "rtl/sha_engine.sv",
    "rtl/sha_precompute.sv",
    "rtl/sha_round.sv",
    "rtl/sha_round_constant.sv",
    "rtl/sha_schedule.sv",
    "rtl/ste_aes_gf_inv.sv",
    "rtl/ste_aes_inv_key.sv",
    "rtl/ste_aes_inv_lane.sv",
    "rtl/ste_aes_sbox.sv",
    "rtl/ste_aes_sbox_inv.sv",
    "rtl/ste_clock_gate.sv",
    "rtl/ste_core.sv",
    "rtl/ste_hctx_store.sv",
    "rtl/ste_ingest.sv",
    "rtl/ste_lookup.sv",
    "rtl/ste_record_stages.sv",
    "rtl/ste_regs.sv",
    "rtl/ste_reset_sync.sv",
    "rtl/ste_ring_cdc.sv",
    "rtl/ste_ring_node.sv",
    "rtl/ste_scheduler.sv",
    "rtl/ste_sequencer.sv",
    "rtl/ste_sram_128x64.sv",
    "rtl/ste_sram_256x128.sv",
    "rtl/ste_sram_256x64.sv",
    "rtl/ste_sram_64x256.sv",
    "rtl/ste_sync2.sv",
    "rtl/ste_ticket_buffer.sv",
    "rtl/ste_ticket_lane.sv",
    "rtl/ste_top.sv",
    "rtl/ste_verdict_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ste_tb",
    "files": [
      "tb/ste_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ticket +seed=2",
      "+test=identity +seed=3",
      "+test=order +seed=4",
      "+test=protocol +seed=5",
      "+test=backpressure +seed=6",
      "+test=backpressure +seed=16",
      "+test=ring +seed=7",
      "+test=resets +seed=8",
      "+test=resets +seed=18",
      "+test=abort +seed=9",
      "+test=writeback +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ste_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ste_func.sdc"
    ]
  },
  "goal": {
    "figure": "engine_cycles_per_decision",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
