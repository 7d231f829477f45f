`verilator_config

// Wrappers and kit models are linted by their own benches.
lint_off -file "*rtl/lib/*"
lint_off -file "*rtl/sram/*"
lint_off -file "*tb/*"
