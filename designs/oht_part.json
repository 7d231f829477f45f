{
  "top": "oht_part",
  "files": ["rtl/lib/*.v", "rtl/sram/*.v", "rtl/part/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "oht_tb",
    "files": ["rtl/top/*.v", "tb/cells/*.v", "tb/*.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 36,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=idle", "+test=partial", "+test=workload", "+test=multislot",
                 "+test=msi", "+test=trace", "+test=defects", "+test=ecc",
                 "+test=events", "+test=core_reset", "+test=port_resets", "+test=mbist"],
    "instance": "dut.u_part0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/oht_model.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/oht_part/config.mk", "sdc": ["constraints/oht_part_func.sdc"]},
  "goal": {"figure": "bench_slot_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
