# LIBRARIES
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
set rtl_args [list -top $top]
foreach param $::env(SYNTH_PARAMS) {
  lappend rtl_args -parameter $param
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_args -blackbox $box
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_FILES)

# REGISTERS AND GATES
# Registers keep their names, polarity and twins so that the sign-off rtl
# check and the equivalence proof can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_memories > $out/memories.rpt

# NETLIST
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv
