# PARTITION CLOCK PINS ON GLOBAL ROUTES
# The tree step delays each partition's clock pin to the top's mean arrival
# less the partition's own latency, on placement estimates. Routed, the
# top's registers, behind a branch of small buffers, come later than those
# estimates by more than the partition pins, whose trunk is mostly wire: in
# run 48 the mean rose from 0.96 to 1.33 ns at SS and the pins from 0.53 to
# 0.70 to 0.93 ns, so every partition's slot inputs, whose budget counts
# from that mean, missed by 100 to 265 ps. Global routes foretell the routed
# clock far better (run 48 rebuilt: the mean less each pin read 41 to 77 ps
# more on global routes than on the routed layout, against 200 to 270 ps
# less at the tree step).
#
# Each partition's pin therefore gets more of the tree's smallest buffers
# while the worst setup slack into its slot inputs on global routes stays
# below the aim. A later pin takes the same time from the partition's
# outputs (its events into the top's event buffers), so a buffer goes in
# only while those outputs have more slack than the slot inputs and the
# partition's other inputs by two buffers' delay or more; where both miss,
# the pin stands where they miss alike. The aim allows for the global
# routes' larger spread. At FF the slot inputs had 66 ps or more of hold on
# run 48, and a buffer adds about half its SS delay there.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set corner [lindex $::env(CORNERS) 0]
set aim $::env(PART_CLOCK_SLOT_AIM)
set block [ord::get_db_block]
set delay_cell [get_lib_cells $::env(PART_CLOCK_DELAY_CELL)]
set step_limit 16
set balance 40.0

proc worst_slack {corner args} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay max -scene $corner {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc part_slacks {part corner} {
  set slot [worst_slack $corner -to [get_pins u_part$part/slot*]]
  if {$slot >= 1e6} {
    utl::error FLW 966 "No timed path into the slot inputs of u_part$part."
  }
  set inputs [get_pins -of_objects [get_cells u_part$part] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells u_part$part] -filter "direction == output"]
  list $slot [worst_slack $corner -to $inputs] [worst_slack $corner -through $outputs]
}

global_route -start_incremental
for {set part 0} {$part < 8} {incr part} {
  set pin [get_pins u_part$part/core_clk]
  set box [[[$block findInst u_part$part] findITerm core_clk] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [part_slacks $part $corner] slot inputs outputs
  set before [list $slot $outputs]
  set added 0
  while {$slot < $aim && $outputs - $inputs > $balance && $added < $step_limit} {
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
      -buffer_name part_clock_route_$part -net_name part_clock_route_$part]
    set_dont_touch $delay
    estimate_parasitics -global_routing
    incr added
    lassign [part_slacks $part $corner] slot inputs outputs
  }
  utl::info FLW 967 [format "u_part%d: slot inputs %.1f ps and outputs %.1f ps, then %.1f and %.1f ps after %d buffers (aim %.1f ps)." \
    $part {*}$before $slot $outputs $added $aim]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
