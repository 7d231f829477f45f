source $::env(PARTITION_FLOW)/scan_enable.tcl
global_connect
source $::env(PARTITION_FLOW)/pdn_check.tcl
source $::env(PARTITION_FLOW)/checks.tcl
