# Treherne-OHT partition, from the specification
kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000

[limits]
ir_drop_pct = 0.8              # the partition's share of 2.4% at full load (3% at 1.25 times)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
