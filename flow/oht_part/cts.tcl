# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built. The constraints are read again with
# the tree marked as built, and setup and hold are repaired against them.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD IN SHIFT
# In shift the tester may change the data inputs 0 ps after the clock, where
# func allows 50 ps. Hold is repaired against 20 ps before the clock, so that
# the input registers hold in both modes after extraction: repaired against
# 0 ps with the 20 ps margin, bist_en still missed by 0.8 ps on routed wires.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min -20 [get_ports {slot_* ring_in_* evt_ready bist_en core_rst_n scan_in*}]

# REPAIR
# The HB delay cells are freed for hold repair alone. With buffers only, hold
# took 12,665 cells; freed for the whole flow, they were also taken as port
# buffers and in setup repair, at 200 ps a stage.
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
