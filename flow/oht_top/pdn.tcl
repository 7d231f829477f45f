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
# With the partitions' 68 mW each (partition run 32) the grid of one 1.6 um
# M8 and M9 strap per net every 50 um dropped 10.5% of VDD and 17.3% of VSS
# (run 34): each strap fed 50 x 50 um from one bump over up to 25 um of
# 0.4 ohm/square metal, the central channel had a VDD M8 strap and no VSS
# one within 20 um, and the east strip's nearest VSS M9 strap stood 26 um
# away. M8 carries no signal, so it is filled with 1.6 um straps of both nets
# in turn, 1 um apart (the deck's spacing beside wide metal), which joins
# every M7 strap to both nets' M8 every 5.2 um. M9 holds a group of three
# such straps for each net under each column of bumps, 5.2 um apart and 12 um
# wide in all, so that the bump's 16 um pad covers the group; the groups keep
# the 50 um bump pitch. (Asked for five straps 2.6 um apart, the grid
# generator kept every other one.)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.5
foreach offset {7.3 12.5 17.7} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset $offset
}
# The sign-off model draws a partition's current from the middle of each of
# its M6 supply pins, and the nearest M7 straps of the pitch above stand
# 2.466 um either side of a partition's middle: 15 mV of VDD drop lay on
# that one-track M6 alone (run 34). One more M7 strap of each net stands
# near each partition column's middle, 0.16 um wide, in the gaps that the
# slot buses leave there (their M7 wires run 0.35 um apart either side of
# each partition pin): VSS 0.032 um west of the middle, VDD 0.32 um east of
# it.
add_pdn_stripe -grid core -layer M7 -width 0.16 -spacing 0.192 -pitch 236.736 -offset 114.016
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
