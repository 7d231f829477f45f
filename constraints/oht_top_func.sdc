# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ahb_hclk -period 2000 [get_ports ahb_hclk]
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks {ahb_hclk jtag_tck}]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# CLOCK CROSSINGS
# The three clocks are asynchronous. Every crossing goes through a two-flop synchronizer
# or is held data qualified by one, so each is bounded without clock latency, to one
# core period unless said otherwise, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
# From the core to the TAP pass only bist_done, into a two-flop synchronizer
# on TCK, and bist_fail, which is static once done and captured only behind
# that synchronized done, at least one 20 ns TCK period after done rises.
# Two core periods bound both.
set_max_delay 2222 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]

# TEST CONTROLS
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the core reset goes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival ahb_hclk]
set jtag [at_mean_arrival jtag_tck]

# deframer words
set_input_delay {*}$core -max 500 [get_ports slot*]
set_input_delay {*}$core -min 50 [get_ports slot*]

# defect events
set_input_delay {*}$core -max 560 [get_ports evt_ready]
set_input_delay {*}$core -min 50 [get_ports evt_ready]
set_output_delay {*}$core -max 560 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$core -min 0 [get_ports {evt_valid evt_data*}]

# AHB-Lite, with its reset released synchronously
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready}]
set_input_delay {*}$ahb -max 800 $ahb_inputs
set_input_delay {*}$ahb -min 50 $ahb_inputs
set_output_delay {*}$ahb -max 900 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$ahb -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# TAP, with TDO launched on the falling edge and sampled on the next rising one
set_input_delay {*}$jtag -max 5000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$jtag -max 5000 [get_ports jtag_tdo]
set_output_delay {*}$jtag -min 0 [get_ports jtag_tdo]

# scan chains
set_input_delay {*}$core -max 334 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 334 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Scan data moves only with scan_en high, which this mode holds low: every
# chain flop is a mux flop whose SI input is deselected then, so no value on
# scan_in or a chain's last flop reaches a functional register. The shift
# mode times these paths at 10 ns; here only their hold check is kept. The
# exception covers core_clk alone: where a chain starts or ends in the AHB
# or TAP domain, the path is a crossing and keeps the crossing bound above.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks core_clk]
set_false_path -setup -from [get_clocks core_clk] -to [get_ports scan_out*]
# Those crossings count from the port's delay, which stands on the top's mean
# clock arrival (1.3 ns in run 18) that -ignore_clock_latency leaves in, so
# their bound is 3 ns, as in shift. The synthesized netlist has no scan flops
# yet, so there is nothing to bound there.
if {[llength [get_cells -hierarchical -filter "ref_name =~ SDF*"]] > 0} {
  set_max_delay 3000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {ahb_hclk jtag_tck}]
}

# ASYNCHRONOUS RESETS
# Both resets get a nominal input delay so that every input is clocked. The
# maximum delays below take its place at the asynchronous endpoints.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$jtag 0 [get_ports jtag_trst_n]

# core_rst_n enters the core reset synchronizer and the AHB side's copy of it.
# Its arrival there is bounded, and the synchronizers time its release. The bound
# counts from the port's nominal delay, which stands on the top's mean clock
# arrival (1.3 ns in run 18) that -ignore_clock_latency leaves in, so it is 3 ns,
# as in shift. The assertion that passes on through the synchronizer's clear keeps
# the nominal input delay, which holds it to one cycle like any other core input.
set_max_delay 3000 -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [get_pins {u_core_reset.u_stage*.g_clear.u_flop/RESETN u_ahb_slave.u_core_reset_sync.stage1*/D}]
set_false_path -hold -from [get_ports core_rst_n]
# TRST* clears the TAP controller, instruction register, BIST request and TDO flops
# asynchronously. It is released while TMS is high, so the release needs no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]
