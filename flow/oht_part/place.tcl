source $::env(DESIGN_DIR)/scan_enable.tcl
global_connect
source $::env(DESIGN_DIR)/pdn_check.tcl
source $::env(DESIGN_DIR)/checks.tcl
