read_db $::env(ODB_FILE)
write_def $::env(OUT_DIR)/$::env(DB).def

# The netlist leaves out the cells without logic: taps, fill and decaps.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT_DIR)/$::env(DB).v
