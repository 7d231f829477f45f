# Repair on extracted wires with the place-and-route tool's own command for
# a routed design: each round repairs slew, capacitance, setup and hold,
# routes the changed nets in detail and extracts again, and a round that
# loses is taken back. The detailed routes keep the stage's own options;
# hold is repaired with the margin
# that the hook sets.
repair_routed_timing -rounds 3 -hold_margin $::routed_hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args $::all_args
