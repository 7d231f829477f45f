# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros come with a typical view only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# TEST CONTROLS
# Scan shift is off in functional operation. bist_en stays free and timed, because
# BIST is started and stopped under traffic.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the SRAM wrappers pass accesses.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# deframer word
set slot_inputs [get_ports {slot_valid slot_sof slot_data* slot_dflag* slot_mfas* slot_omfi* slot_psi*}]
set_input_delay {*}$outside -max 620 $slot_inputs
set_input_delay {*}$outside -min 50 $slot_inputs

# ring
set_input_delay {*}$outside -max 650 [get_ports ring_in_*]
set_input_delay {*}$outside -min 50 [get_ports ring_in_*]
set_output_delay {*}$outside -max 800 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# events
set_input_delay {*}$outside -max 650 [get_ports evt_ready]
set_input_delay {*}$outside -min 50 [get_ports evt_ready]
set_output_delay {*}$outside -max 800 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_data*}]

# BIST
set_input_delay {*}$outside -max 650 [get_ports bist_en]
set_input_delay {*}$outside -min 50 [get_ports bist_en]
set_output_delay {*}$outside -max 800 [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail*}]

# reset and partition number
set_input_delay {*}$outside -max 650 [get_ports {core_rst_n part_id*}]
set_input_delay {*}$outside -min 50 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports part_id*]

# scan chains
set_input_delay {*}$outside -max 334 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 334 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
