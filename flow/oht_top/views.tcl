foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# TIMING VIEW
# From the routed top on its extracted wires and built trees, with the
# functional constraints less their driving cells. The partitions enter
# through their own views of the same corner.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
write_timing_model -library_name oht_top $::env(OUT_DIR)/$::env(VIEW_LIB)
if {![info exists ::env(VIEW_LEF)]} {
  exit
}

# LEF ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(VIEW_LEF)
