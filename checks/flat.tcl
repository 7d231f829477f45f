# SETTINGS
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat timing: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {message} {
    puts "flat timing: $message"
    exit 1
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_netlist [setting FLAT_TOP_NETLIST]
set part_netlist [setting FLAT_PART_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set part_spef [setting FLAT_PART_SPEF]
set sdc_file [setting FLAT_SDC]
set out_file [setting FLAT_OUT]

foreach file [concat [setting FLAT_LIBS] [list $top_netlist $part_netlist $top_spef $part_spef $sdc_file]] {
    if {![file readable $file]} {
        give_up "input missing: $file"
    }
}

# DESIGN
# Both netlists are linked into one design, so every path across a partition
# edge is timed through the partition's own cells and wires.
foreach lib [setting FLAT_LIBS] {
    read_liberty $lib
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design oht_top

# PARASITICS
read_spef $top_spef
set partitions [get_cells -filter "ref_name == oht_part" *]
if {[llength $partitions] != 8} {
    give_up "oht_top holds [llength $partitions] partitions, not 8"
}
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $part_spef
}

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The top's constraints name no SRAM, since its synthesis sees the partition
# as a box. The macros have a typical view only, so they get 10% here.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SLACK
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_file.setup
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_file.hold

set out [open $out_file w]
puts $out [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $out
puts [format "%-6s %-5s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

if {$setup_wns < 0.0 || $hold_wns < 0.0} {
    give_up "$mode at $corner misses timing across the hierarchy"
}
