read_db $::env(ODB_FILE)
write_def $::env(OUT_DIR)/$::env(DB).def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(OUT_DIR)/$::env(DB).v
