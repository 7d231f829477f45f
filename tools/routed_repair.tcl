# Repair on extracted wires with the place-and-route tool's own command for
# a routed design: each round repairs slew, capacitance, setup and hold,
# routes the changed nets in detail and extracts again, and a round that
# loses is taken back. -all_gains keeps a round for any gain and, at a
# narrow miss, moves the clocks of late registers; with three rounds the
# top still gained 20 ps a round (-93.9, -70.0, -49.3 ps), so up to eight
# are allowed, and the fifth was taken back for too little gain (-42.8 ps).
# The detailed routes keep the stage's own options; hold is repaired with
# the margin that the hook sets.
repair_routed_timing -rounds 8 -all_gains -hold_margin $::routed_hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args $::all_args
