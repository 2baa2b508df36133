{
  "top": "meuse_mcr",
  "files": [
    "rtl/mcr_sync.sv",
    "rtl/mcr_clock_gate.sv",
    "rtl/mcr_revision_bit.sv",
    "rtl/mcr_sram.sv",
    "rtl/mcr_seq.sv",
    "rtl/mcr_rx.sv",
    "rtl/mcr_pfb.sv",
    "rtl/mcr_fft.sv",
    "rtl/mcr_det.sv",
    "rtl/mcr_hop_hash.sv",
    "rtl/mcr_hop.sv",
    "rtl/mcr_steer.sv",
    "rtl/mcr_ahb.sv",
    "rtl/mcr_bridge.sv",
    "rtl/meuse_mcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.102,
      "target_ns": 7.102
    },
    {
      "port": "hclk",
      "period_ns": 15.625,
      "target_ns": 15.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meuse_mcr_tb",
    "files": [
      "tb/mcr_tb_pkg.sv",
      "tb/meuse_mcr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers_tables",
      "+test=slots",
      "+test=cadence",
      "+test=reset_clk",
      "+test=reset_ahb",
      "+test=reset_write",
      "+test=tracker",
      "+test=startup",
      "+test=overflow",
      "+test=restart"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/meuse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ASTRON wideband FFT, fft_sepa_wide"
    ]
  }
}
