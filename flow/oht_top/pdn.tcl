# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps serve the east strip and the channels. M7 straps on
# the M5 straps' pitch cross every partition, and M8 and M9 straps on the
# 50 um bump pitch carry the supply to them. M8 and M9 are the supply pins.
# The cut pitch keeps the deck's via spacing on V8.
# M5 and M7 both run north-south and the top has no M6 of its own, so each
# M5 strap lies under an M7 strap of its net, and stacks.tcl joins the two:
# on a 5.4 um pitch they met too seldom, and sign-off read over 100% drop
# in the channels (run 16). The pitch is a 24th of the partition column
# (236.736 um), so every channel holds one strap of each net 2.466 um
# either side of its middle. On a 10 um pitch the channel between u_part0
# and u_part1 had no VDD strap under M7 and the one between u_part2 and
# u_part3 lost VSS to the halo, and sign-off read 211% and 153% drop there
# (run 22).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 4.812 -pitch 9.864 -offset 3.078
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.388 -pitch 9.864 -offset 3.078
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's one-track M6 supply pins are joined from the M7 straps at
# every crossing. Default via arrays there stand 34 nm apart, against the
# deck's 45 nm on V6.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells oht_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
