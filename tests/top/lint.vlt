`verilator_config

// Only NONSEQ and SEQ start a transfer, and both have HTRANS[1] set.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/oht_ahb_slave.v" -match "*ahb_htrans*"

// Chains 64 to 67 are stitched after placement and have no RTL path.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/oht_top.v" -match "*scan_in*"

// The ring master needs only valid, done, error and data of the returning word.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/oht_top.v" -match "*ring_from_part7*"

// core_rst_n is the asynchronous reset of the synchronizer and also the data of
// the AHB side's reset status synchronizer.
lint_off -rule SYNCASYNCNET -file "*/rtl/top/oht_top.v" -match "*core_rst_n*"
