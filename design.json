{
  "top": "stab_top",
  "files": [
    "rtl/stab_pkg.sv",
    "rtl/stab_accum.sv",
    "rtl/stab_clock_gate.sv",
    "rtl/stab_corr.sv",
    "rtl/stab_corr_lane.sv",
    "rtl/stab_divider.sv",
    "rtl/stab_hfilter.sv",
    "rtl/stab_lbuf.sv",
    "rtl/stab_line_timer.sv",
    "rtl/stab_meta.sv",
    "rtl/stab_pkt.sv",
    "rtl/stab_profile_store.sv",
    "rtl/stab_reset_sync.sv",
    "rtl/stab_smooth.sv",
    "rtl/stab_sram_line.sv",
    "rtl/stab_sram_profile.sv",
    "rtl/stab_sync.sv",
    "rtl/stab_tap_multiplier.sv",
    "rtl/stab_top.sv",
    "rtl/stab_vfilter.sv",
    "rtl/stab_warp.sv",
    "rtl/stab_weights.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_px",
      "period_ns": 7.40,
      "target_ns": 7.40
    },
    {
      "port": "clk_meta",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_px_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_meta_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stab_tb",
    "files": [
      "tb/stab_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 16,
    "data": [
      "tests/cases/abort.hex",
      "tests/cases/abort_pixels.hex",
      "tests/cases/back_to_back.hex",
      "tests/cases/back_to_back_long_band.hex",
      "tests/cases/back_to_back_long_band_pixels.hex",
      "tests/cases/back_to_back_pixels.hex",
      "tests/cases/config.hex",
      "tests/cases/config_pixels.hex",
      "tests/cases/eco_abort.hex",
      "tests/cases/eco_abort_pixels.hex",
      "tests/cases/eco_reset.hex",
      "tests/cases/eco_reset_pixels.hex",
      "tests/cases/grain.hex",
      "tests/cases/grain_pixels.hex",
      "tests/cases/passes.hex",
      "tests/cases/passes_pixels.hex",
      "tests/cases/resets.hex",
      "tests/cases/resets_pixels.hex",
      "tests/cases/settings_in_scoring.hex",
      "tests/cases/settings_in_scoring_pixels.hex",
      "tests/cases/warp.hex",
      "tests/cases/warp_pixels.hex",
      "tests/cases/workload.hex",
      "tests/cases/workload_pixels.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=config",
      "+test=warp",
      "+test=abort",
      "+test=passes",
      "+test=grain",
      "+test=eco_reset",
      "+test=eco_abort",
      "+test=back_to_back",
      "+test=back_to_back_long_band",
      "+test=settings_in_scoring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stab_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/stab_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
