foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Port budgets count from the tree's mean arrival, as at sign-off. The
# extracted loads are read again after the constraints' own loads.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set name $::env(MODE)_$::env(CORNER_NAME)
set report $::env(OUT_DIR)/timing_$name.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -digits 1 >> $report
report_clock_skew >> $report

set setup_wns [expr {min(0.0, [sta::worst_slack -max])}]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [expr {min(0.0, [sta::worst_slack -min])}]
set hold_tns [sta::total_negative_slack -min]
set handle [open $::env(OUT_DIR)/timing_$name.txt w]
puts $handle [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $::env(MODE) $::env(CORNER_NAME) $setup_wns $setup_tns $hold_wns $hold_tns]
close $handle
