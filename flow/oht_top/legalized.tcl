# Repair puts the repeaters of the long routes where those routes cross a
# partition, and legalization then moves them out into the channels, up to
# hundreds of microns away: one reset leg lost 376 ps that way. Timing is
# repaired once more from the legal places, and the new cells legalized.
# The flow's detailed placement step sets no excluded cells, and there this
# repair, which sizes every cell for slack and area under ideal clocks,
# had turned the event routes' BUFx10 and BUFx8 repeaters into BUFx2 and
# BUFx3 and one into an HB1xp67 delay cell (u_part2/evt_valid into the
# event buffer, 1,060 ps of top logic and wire, -198 ps on the routed top of
# run 48). It gets the flow's list and the weak buffers, as the repair at
# the resize step and the tree step's setup repair do.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_*}]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
