{
  "top": "oht_top",
  "files": ["rtl/lib/*.v", "rtl/sram/*.v", "rtl/part/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ahb_hclk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "jtag_tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_hresetn", "active": "low", "sync": true},
    {"port": "jtag_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "oht_tb",
    "files": ["tb/cells/*.v", "tb/*.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 36,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=idle", "+test=partial", "+test=workload", "+test=multislot",
                 "+test=msi", "+test=trace", "+test=defects", "+test=ecc",
                 "+test=events", "+test=core_reset", "+test=port_resets", "+test=mbist"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/oht_model.sv",
  "macros": ["oht_part", "fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/oht_top/config.mk", "sdc": ["constraints/oht_top_func.sdc"]},
  "goal": {"figure": "bench_slot_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
