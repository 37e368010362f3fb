{
  "top": "efec",
  "files": [
    "rtl/efec_pkg.sv",
    "rtl/efec_tables_pkg.sv",
    "rtl/gf10_pkg.sv",
    "rtl/gf11_pkg.sv",
    "rtl/reencoder_pkg.sv",
    "rtl/rs_pkg.sv",
    "rtl/bch_chien.sv",
    "rtl/bch_decoder.sv",
    "rtl/bch_key_equation.sv",
    "rtl/bch_lists.sv",
    "rtl/bch_syndrome.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/efec.sv",
    "rtl/error_injector.sv",
    "rtl/gf10_inverse.sv",
    "rtl/glitch_free_mux.sv",
    "rtl/inner_encoder.sv",
    "rtl/line_input.sv",
    "rtl/line_store.sv",
    "rtl/log_ram.sv",
    "rtl/merge_stats.sv",
    "rtl/outer_encoder.sv",
    "rtl/reencoder.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_core_access.sv",
    "rtl/ring_node.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_fold.sv",
    "rtl/rs_fold_engine.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_lists.sv",
    "rtl/rs_syndrome.sv",
    "rtl/store_ram.sv",
    "rtl/sync_two_flop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx3_clk",
      "period_ns": 7.4388,
      "target_ns": 7.4388
    },
    {
      "port": "rx2_clk",
      "period_ns": 28.84,
      "target_ns": 28.84
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "efec_tb",
    "files": [
      "tb/efec_tb_pkg.sv",
      "tb/efec_ring_master.sv",
      "tb/efec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=uncorrectable",
      "+test=burst",
      "+test=lock",
      "+test=slip",
      "+test=registers",
      "+test=log",
      "+test=injector",
      "+test=resets",
      "+test=otu2",
      "+test=vectors",
      "+test=outer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/efec/analyzer.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "flow/efec_otu3.sdc",
      "flow/efec_otu2.sdc",
      "flow/efec_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
