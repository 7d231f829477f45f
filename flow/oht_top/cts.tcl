# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# with the tree marked as built before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD IN SHIFT
# In shift the tester may change the inputs 0 ps after the clock, where func
# allows 50 ps. Hold is repaired against the smaller bound, so that the input
# registers hold in both modes.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {slot* evt_ready}]
set_input_delay {*}[at_mean_arrival ahb_hclk] -min 0 \
  [get_ports {ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready}]

# Setup repair after the tree strung BUFx2 repeaters along the routes
# between the partitions and the east strip, with slews of 300 to 530 ps
# and 160 ps a stage (run 17, evt_data into the event merger). It gets the
# strong buffers only, as the repair at placement does; hold repair then
# has every buffer and delay cell again.
set weak_buffers [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_*}]
set_dont_use $weak_buffers
repair_timing_helper -setup
unset_dont_use $weak_buffers
repair_timing_helper -hold
detailed_placement
check_placement -verbose
