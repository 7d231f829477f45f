# REPAIR ON THE ROUTED TOP
# The long routes between the partitions and the east strip are repaired
# once more on their extracted wires, after detailed routing: the repeater
# chains over the channels kept pins over the slew limit (52 at SS in run
# 29's sign-off), the partitions' events and slot inputs missed setup, and
# one scan path into an event buffer missed hold by 7.6 ps at FF. As in the
# tree step, the port budgets count from the tree, and hold is repaired
# against the shift mode's 0 ps input bound, with the tree step's 15 ps
# margin. The router's repair routes and
# extracts again after each round and takes back a round that loses.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)

# CELLS
# The routing stage sets none of the flow's excluded cells, and its repair
# left BUFx2 and BUFx3 repeaters with 170 ps slews on the event routes and a
# delay cell in the scan_en tree (run 37). The flow's list and the weak
# buffers are kept from it, as in the tree step's setup repair.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_*}]
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {slot* evt_ready}]
set_input_delay {*}[at_mean_arrival ahb_hclk] -min 0 \
  [get_ports {ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready}]
set ::routed_hold_margin 15

# Sign-off's extraction reads some slews higher than the router's, and a
# partition's bist_fail output into its repeater read 0.324 ns at SS
# against the 0.32 ns limit (run 41). The repair here aims at 0.29 ns.
set_max_transition 290 [current_design]
source $::env(ROUTED_REPAIR_TCL)
