{
  "top": "ouzel_stch",
  "files": [
    "rtl/ouzel_pkg.sv",
    "rtl/ouzel_clock_gate.sv",
    "rtl/ouzel_reset_sync.sv",
    "rtl/ouzel_sync2.sv",
    "rtl/ouzel_bank_ram.sv",
    "rtl/ouzel_seam_ram.sv",
    "rtl/ouzel_csa_level.sv",
    "rtl/ouzel_csa_tree.sv",
    "rtl/ouzel_booth_enc.sv",
    "rtl/ouzel_booth_pp.sv",
    "rtl/ouzel_desc.sv",
    "rtl/ouzel_issue.sv",
    "rtl/ouzel_sine_rom.sv",
    "rtl/ouzel_sine_interp_head.sv",
    "rtl/ouzel_sine.sv",
    "rtl/ouzel_rotate.sv",
    "rtl/ouzel_seam.sv",
    "rtl/ouzel_passq.sv",
    "rtl/ouzel_horner_product.sv",
    "rtl/ouzel_horner_round.sv",
    "rtl/ouzel_project_offset.sv",
    "rtl/ouzel_project_place.sv",
    "rtl/ouzel_project.sv",
    "rtl/ouzel_cache.sv",
    "rtl/ouzel_cache_merge.sv",
    "rtl/ouzel_fill.sv",
    "rtl/ouzel_hold.sv",
    "rtl/ouzel_bilinear.sv",
    "rtl/ouzel_blend.sv",
    "rtl/ouzel_out.sv",
    "rtl/ouzel_regs_apb.sv",
    "rtl/ouzel_regs_core.sv",
    "rtl/ouzel_regs.sv",
    "rtl/ouzel_passthru.sv",
    "rtl/ouzel_stch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ouzel_stch_tb",
    "files": [
      "tb/ouzel_tb_axi_mem.sv",
      "tb/ouzel_tb_pix_sink.sv",
      "tb/ouzel_tb_desc_source.sv",
      "tb/ouzel_tb_apb_master.sv",
      "tb/ouzel_tb_pt_check.sv",
      "tb/ouzel_stch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload,reads +case=workload",
      "+test=latency,holds +case=latency",
      "+test=passthru,prefetch +case=small +seed=3",
      "+test=backpressure +case=backpressure +seed=5",
      "+test=conflict,poles +case=conflict +seed=7",
      "+test=seam +case=seamonly",
      "+test=quadrants,frames,corners +case=quadrants +seed=11",
      "+test=apb,apb_frame,empty_frame +seed=13",
      "+test=errors,drop_carry +case=small +seed=17",
      "+test=resets +case=small +seed=19",
      "+test=resets_start +case=small +seed=23",
      "+test=resets_access +case=small +seed=29"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stitch.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ouzel_stch/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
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
