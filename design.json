{
  "top": "cabac_dec",
  "files": [
    "rtl/cabac_pkg.sv",
    "rtl/eng_tables_pkg.sv",
    "rtl/seq_pkg.sv",
    "rtl/arith_engine.sv",
    "rtl/async_fifo.sv",
    "rtl/bin_seq.sv",
    "rtl/bs_buffer.sv",
    "rtl/cabac_dec.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/ctx_init.sv",
    "rtl/ctx_select.sv",
    "rtl/ctx_store.sv",
    "rtl/mbist.sv",
    "rtl/nbr_pack.sv",
    "rtl/nbr_remap.sv",
    "rtl/nbr_store.sv",
    "rtl/nbr_unpack.sv",
    "rtl/ring_node.sv",
    "rtl/rst_sync.sv",
    "rtl/se_fifo.sv",
    "rtl/seq_elem.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_ctrl.sv",
    "rtl/toggle_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cabac_dec_tb",
    "files": [
      "tb/cabac_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbaff",
      "+test=frame",
      "+test=field",
      "+test=pcm",
      "+test=backpressure",
      "+test=width",
      "+test=idle",
      "+test=ring",
      "+test=resets",
      "+test=bist",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/syntax.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T Rec. H.264, Advanced video coding for generic audiovisual services",
      "D. Marpe, H. Schwarz, T. Wiegand, Context-based adaptive binary arithmetic coding in the H.264/AVC video compression standard"
    ]
  }
}