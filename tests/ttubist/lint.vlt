`verilator_config

// The macro and cell models are linted by their own benches.
lint_off -file "*tb/*"
