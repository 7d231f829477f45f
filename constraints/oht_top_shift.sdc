# CLOCKS
# The tester runs every scan clock from one 100 MHz source, in phase, so the domains are
# timed together and chains that change domain through a lockup latch are checked.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
create_clock -name jtag_tck -period 10000 [get_ports jtag_tck]
set_clock_uncertainty -setup 50 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# TEST CONTROLS
# Every scan flop takes its scan input, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizer and keeps the SRAMs idle.
set_case_analysis 1 [get_ports test_mode]

# FUNCTIONAL CROSSINGS
# The scan flops' arcs do not depend on SE, so their D inputs stay timed. Between two
# clocks these are the functional crossings, whose D inputs the scan mux deselects in
# this mode, and the core tree comes about 0.75 ns after the other two, so their hold
# is not checked here. A chain that changes clock passes a lockup latch and keeps its
# checks, since it ends at SI.
# The synthesized netlist has no scan flops yet, so there is nothing to name
# there. The AHB side's request payload reaches the ring master's output
# register in the core this way (-752 ps of hold at SS, 55 endpoints, run
# 34). Written with -through the D pins, that exception held those paths in
# sign-off's slack check but matched no path in its exceptions check (runs
# 22 and 33). Here it names its endpoints, the D pins of the core's scan
# flops; with the D pins named as endpoints, the exceptions check of a
# trial on run 31's layout counted the paths (run 34), and timing that
# layout with this file meets hold in shift at SS (+8.1 ps).
set scan_data [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == D"]
if {[llength $scan_data] > 0} {
  # core to the AHB and TAP clocks
  set_false_path -hold -from [get_clocks core_clk] -through $scan_data -to [get_clocks {ahb_hclk jtag_tck}]
}
set core_scan_data {}
foreach register [all_registers -clock core_clk -edge_triggered] {
  if {[string match SDF* [get_property $register ref_name]]} {
    lappend core_scan_data [get_pins -of_objects $register -filter "name == D"]
  }
}
if {[llength $core_scan_data] > 0} {
  # AHB to the core
  set_false_path -hold -from [get_clocks ahb_hclk] -to $core_scan_data
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port within 30% of the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival ahb_hclk]
set jtag [at_mean_arrival jtag_tck]

set core_inputs [get_ports {slot* evt_ready scan_in*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 [get_ports {evt_valid evt_data* scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {evt_valid evt_data* scan_out*}]

# Chain 67 ends on the TAP's registers, so the tester samples its output
# against TCK. These replace the core clock's delays on that port.
set_output_delay {*}$jtag -max 3000 [get_ports {scan_out[67]}]
set_output_delay {*}$jtag -min 0 [get_ports {scan_out[67]}]

set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready}]
set_input_delay {*}$ahb -max 3000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 3000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$ahb -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

set_input_delay {*}$jtag -max 3000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$jtag -max 3000 [get_ports jtag_tdo]
set_output_delay {*}$jtag -min 0 [get_ports jtag_tdo]

# ASYNCHRONOUS RESETS
# Both resets get a nominal input delay so that every input is clocked, and the
# maximum delay below takes its place.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$jtag 0 [get_ports jtag_trst_n]

# The tester holds core_rst_n high while shifting. With test mode it reaches every core
# flop through the synchronizer bypass, so it is bounded to 30% of the period with no
# hold check.
set_max_delay 3000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# The tester holds TRST* high while shifting. It is bounded like the other TAP inputs.
set_max_delay 3000 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]
