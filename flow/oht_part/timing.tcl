foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(MODE_SDC)
source $::env(RC_FILE)
estimate_parasitics -placement

set mode $::env(MODE)
set report $::env(OUT_DIR)/timing_$mode.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

set setup_wns [expr {min(0.0, [sta::worst_slack -max])}]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [expr {min(0.0, [sta::worst_slack -min])}]
set handle [open $::env(OUT_DIR)/timing_$mode.txt w]
puts $handle [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $mode $setup_wns $setup_tns $hold_wns]
close $handle
