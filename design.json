{
  "top": "corvallis_afc",
  "files": [
    "rtl/afc_clock_gate.v",
    "rtl/afc_cluster.v",
    "rtl/afc_cordic.v",
    "rtl/afc_corr_ctrl.v",
    "rtl/afc_corr_lane.v",
    "rtl/afc_derotator.v",
    "rtl/afc_fitter.v",
    "rtl/afc_fll.v",
    "rtl/afc_mbist.v",
    "rtl/afc_pilot_buffer.v",
    "rtl/afc_pilot_ingest.v",
    "rtl/afc_power_profile.v",
    "rtl/afc_regs.v",
    "rtl/afc_reset_sync.v",
    "rtl/afc_rotator.v",
    "rtl/afc_sine_rom.v",
    "rtl/afc_sram_256x128.v",
    "rtl/afc_sram_64x28.v",
    "rtl/afc_sync.v",
    "rtl/afc_tap.v",
    "rtl/afc_tap_store.v",
    "rtl/corvallis_afc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.017253,
      "target_ns": 1.017253
    },
    {
      "port": "aclk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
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
    "top": "corvallis_afc_tb",
    "files": [
      "tb/corvallis_afc_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=errors",
      "+test=bist",
      "+test=limits",
      "+test=bist_traffic",
      "+test=resets",
      "+test=backpressure",
      "+test=tap",
      "+test=small_taps",
      "+test=bist_fault +fakeram_256x128_fault=g_macro[5]:150:42:1 +fakeram7_64x28_fault=power_profile:43:17:1",
      "+test=bist_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/afc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
