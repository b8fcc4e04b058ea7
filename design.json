{
  "top": "reedling_tma",
  "files": [
    "rtl/tma_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/desc_ingress.sv",
    "rtl/trie_level.sv",
    "rtl/agg_hash.sv",
    "rtl/agg_walker.sv",
    "rtl/agg_table.sv",
    "rtl/export_arbiter.sv",
    "rtl/export_queue.sv",
    "rtl/export_egress.sv",
    "rtl/csr.sv",
    "rtl/reedling_tma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "host_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "reedling_tma_tb",
    "files": [
      "tb/tma_bench_pkg.sv",
      "tb/reedling_tma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/trie_image.hex",
      "tests/cases/lookup_vectors.hex",
      "tests/cases/hash_vectors.hex"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=full",
      "+test=quarter +seed=2",
      "+test=idle +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_host +seed=5",
      "+test=reset_both +seed=6",
      "+test=drain_race +seed=7",
      "+test=full_table +seed=8",
      "+test=read_stall +seed=9",
      "+test=overflow +seed=10",
      "+test=trie +seed=11",
      "+test=memory +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/reedling_tma_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
