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
# func allows 50 ps. Hold is repaired against the smaller bound, so that the
# input registers hold in both modes.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min 0 [get_ports {slot_* ring_in_* evt_ready bist_en core_rst_n}]

repair_timing_helper
detailed_placement
check_placement -verbose
