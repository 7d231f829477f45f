# Treherne-OHT top level, from the specification
kind = "block"
kit = "asap7"
cells = 24000                  # twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 1.6              # the top's share of 2.4% at full load (3% at 1.25 times)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.050]

# PORTS
[[timing.port]]
name = "slot*"
modes = ["func", "mbist"]
input_ns = [0.05, 0.50]        # deframers adjoin
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "evt_*"
modes = ["func", "mbist"]
input_ns = [0.05, 0.56]        # protection controller across the die
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.05, 0.80]
output_ns = [0.0, 0.90]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "jtag_*"
modes = ["func", "mbist"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_slot_words_per_kcycle"
min = 916                      # 11 slot words in 12 cycles
