# INPUT HOLD ON EXTRACTED WIRES
# The tree step and the global routes read the input registers' hold about
# 90 ps worse than the routed layout does, so their repair left four to
# eight hold buffers on each slot input (slot_data[65] then held by 90 ps at
# FF in shift), which cost the top's slot inputs up to 240 ps of setup at
# SS. The hold buffers in front of the input registers are taken out here
# and hold is repaired again on the extracted wires, against the shift
# mode's 0 ps input bound.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 \
  [get_ports {slot_* ring_in_* evt_ready bist_en core_rst_n part_id*}]

set inputs [get_ports {slot_* ring_in_* evt_ready}]
set hold_buffers {}
foreach cell [get_fanout -from $inputs -only_cells] {
  if {[string match hold* [get_full_name $cell]]} {
    lappend hold_buffers $cell
  }
}
if {[llength $hold_buffers] == 0} {
  utl::error FLW 961 "No hold buffers found behind the inputs."
}

# Each buffer's input net takes over its loads, so its wires are destroyed
# and the net is routed again.
set block [ord::get_db_block]
set kept_nets {}
foreach cell $hold_buffers {
  set inst [$block findInst [get_full_name $cell]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend kept_nets [[$iterm getNet] getName]
    }
  }
}
global_route -start_incremental
remove_buffers $hold_buffers
foreach name [lsort -unique $kept_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args
utl::info FLW 962 "Removed [llength $hold_buffers] hold buffers behind the inputs."

# The delay cells take two to three times as long at SS as at FF, so the
# repair here mends hold with buffers, which cost the slot inputs' setup
# less. The routing stage sets none of the flow's excluded cells.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set ::routed_hold_margin 15
source $::env(ROUTED_REPAIR_TCL)
