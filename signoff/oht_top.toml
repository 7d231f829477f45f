include = ["signoff/oht_top.limits.toml", "signoff/oht_top_bumps.toml"]
design = "designs/oht_top.json"
# The gate-level runs hold eight partitions' final netlists, so every
# time-out is doubled, as for the partition.
patience = 2

[files]
synth = "build/oht_top/synth/oht_top.v"
def = "build/oht_top/final/oht_top.def"
gds = "build/oht_top/final/oht_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/oht_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oht_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/oht_top_mbist.sdc"]

# MACROS
[[macro]]
name = "oht_part"
lef = "build/oht_top/views/oht_part.lef"
gds = "build/oht_part/final/oht_part.gds"
lib = { slow = "build/oht_part/final/oht_part_slow.lib", typical = "build/oht_part/final/oht_part_typical.lib", fast = "build/oht_part/final/oht_part_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ahb_slave.u_core_reset_sync.stage1"]
modes = ["func", "mbist"]
reason = "the AHB side samples the raw core reset for its ERROR responses"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the tester holds the reset high while shifting, and test mode bypasses the synchronizer"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "TRST* clears the TAP controller, instruction register, BIST request and TDO flops asynchronously, as IEEE 1149.1 requires; it is released with TMS high, which keeps the controller in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_ahb_cdc.busy", "u_ahb_cdc.ack"]
reason = "request and acknowledge handshake between ahb_hclk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_write", "u_ahb_slave.req_part", "u_ahb_slave.req_addr", "u_ahb_slave.req_be", "u_ahb_slave.req_wdata"]
reason = "request payload, held from before the request rises until busy falls, taken by the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.result_error", "u_ring_master.result_rdata"]
reason = "response, held while the acknowledge is high, taken by the AHB side only behind the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_request.g_clear.u_flop"]
reason = "BIST request from the TAP into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_part*.bist_done"]
reason = "each partition's BIST done into jtag_tck"

[[crossing]]
scheme = "qualified"
from = ["u_part*.bist_fail"]
reason = "BIST fail bits, static once done is set, captured only behind the synchronized done"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan data: a partition's scan inputs reach only the SI pins of its chains, which scan_en deselects in func and mbist; the partition's timing view has no arc for them, so they count as asynchronous"

[[crossing]]
scheme = "static"
from = ["u_part*.evt_data[7]", "u_part*.evt_data[8]", "u_part*.evt_data[9]", "u_part*.evt_data[10]", "u_part*.evt_data[11]", "u_part*.evt_data[12]", "u_part*.evt_data[13]", "u_part*.evt_data[14]", "u_part*.evt_data[15]"]
to = ["u_evt_merge.g_input[*].u_buffer.entry0", "u_evt_merge.g_input[*].u_buffer.entry1"]
reason = "the partitions tie evt_data[7] to [15] to 0, so their views have no arc for those bits"

[[crossing]]
scheme = "other"
from = ["u_tap.result_shift[*]"]
to = ["scan_out"]
reason = "the TAP's result register ends scan chain 67 and reaches scan_out[67] only through the chain, which the tester reads in shift against TCK"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, as AHB-Lite allows, so only HTRANS[1] is read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another, added when the chains are stitched"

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
reason = "scan flops are swapped in after the floorplan, and the top's four chains are stitched after global placement with lockup latches where a chain changes clock"

# POWER
# The full-load window of the workload run. Each partition's power is its own run's.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
