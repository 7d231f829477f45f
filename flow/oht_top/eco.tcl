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

# PARTITION CLOCK PINS ON EXTRACTED WIRES
# A partition's slot inputs and its event outputs share what its clock pin's
# delay gives one or the other (align.tcl). On the routed top of run 66
# sign-off read slot6_sof into u_part6 at -2.0 ps, with every event output
# at 9 ps or more. Where a partition's slot inputs fall short of the aim here
# and its outputs have more slack, the buffer that drives its clock pin is
# made one size smaller, which delays the pin by about 10 ps. The budgets
# are read again first, so that they count from the mean arrival on these
# wires.
read_sdc $::env(BUDGET_SDC)
set slot_aim 15.0
set sizes {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}

proc worst_max_slack {args} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay max {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set block [ord::get_db_block]
set resized {}
for {set part 0} {$part < 8} {incr part} {
  set pin [get_pins u_part$part/core_clk]
  set outputs [get_pins -of_objects [get_cells u_part$part] -filter "direction == output"]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set inst [$block findInst [get_full_name $driver]]
  set slot [worst_max_slack -to [get_pins u_part$part/slot*]]
  set out [worst_max_slack -through $outputs]
  set before [list $slot $out [get_property $driver ref_name]]
  while {$slot < $slot_aim && $out - $slot > 6.0 && ![$inst isDoNotTouch]} {
    regexp {^(BUFx[0-9]+f?)(_.*)$} [get_property $driver ref_name] -> size flavor
    set index [lsearch $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      break
    }
    replace_cell $driver [get_lib_cells */[lindex $sizes [expr {$index + 1}]]$flavor]
    lappend resized $inst
    set slot [worst_max_slack -to [get_pins u_part$part/slot*]]
    set out [worst_max_slack -through $outputs]
  }
  utl::info FLW 971 [format "u_part%d: slot inputs %.1f ps and outputs %.1f ps with %s, then %.1f and %.1f ps with %s." \
    $part {*}$before $slot $out [get_property $driver ref_name]]
}

# The resized buffers' nets are routed again.
if {[llength $resized] > 0} {
  global_route -start_incremental
  foreach inst [lsort -unique $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}
