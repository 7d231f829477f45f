include = ["signoff/oht_part.limits.toml", "signoff/oht_part_feeds.toml"]
design = "designs/oht_part.json"
# The gate-level workload run of the final netlist took longer than the
# 20 minutes allowed while the machine was shared (run 40), so every time-out
# is doubled.
patience = 2

[files]
synth = "build/oht_part/synth/oht_part.v"
def = "build/oht_part/final/oht_part.def"
gds = "build/oht_part/final/oht_part.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/oht_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oht_part_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/oht_part_mbist.sdc"]

# PORT BUDGETS
# The top's slot budget of 0.50 ns plus its route from the north edge, about 0.12 ns.
[[timing.port]]
name = "slot_*"
modes = ["func", "mbist"]
input_ns = [0.05, 0.62]
driver = "BUFx4_ASAP7_75t_R"

# Registered at the partition edge. The rest of the period is one repeated top route
# between the partition and the east strip.
[[timing.port]]
name = "ring_*"
modes = ["func", "mbist"]
input_ns = [0.05, 0.65]
output_ns = [0.0, 0.80]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "evt_*"
modes = ["func", "mbist"]
input_ns = [0.05, 0.65]
output_ns = [0.0, 0.80]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bist_*"
modes = ["func", "mbist"]
input_ns = [0.05, 0.65]
output_ns = [0.0, 0.80]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func", "mbist"]
input_ns = [0.05, 0.65]
driver = "BUFx4_ASAP7_75t_R"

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

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["evt_data[7]", "evt_data[8]", "evt_data[9]", "evt_data[10]", "evt_data[11]", "evt_data[12]", "evt_data[13]", "evt_data[14]", "evt_data[15]"]
reason = "event value bits 15 to 7 are reserved and read 0; the state values use bits 6 to 0"

# COVERAGE
[[coverage.exclude]]
module = "oht_sdm"
text = ["default: group_mask = 16'd0;"]
reason = "the write group counts 0 to 4 and wraps, so it never takes the values 5 to 7"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

# POWER
# Each macro adds its mean power at full load: the budget at one access per cycle
# times the accesses per cycle of the workload, counting both ports of a register file.
# The workload window has 80 ODU0 channels in frame, in 3824-byte rows of random payload,
# with the deframer valid in 11 of 12 cycles.
#   fakeregfile_64x64:  4 of 8 banks written and all 8 read per valid word:
#                       1.375 accesses a cycle x 0.6 mW
#   fakeregfile_128x64: a read and a write back of every context row per channel word:
#                       1.83 accesses a cycle x 0.8 mW
#   fakeram_256x128:    a read-modify-write for each of its 20 channels per LO frame of
#                       83,433 cycles, and ring accesses: 0.0008 accesses a cycle x 1.5 mW
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeregfile_64x64 = 0.83
macro_mw.fakeregfile_128x64 = 1.47
macro_mw.fakeram_256x128 = 0.0012
