# Repair puts the repeaters of the long routes where those routes cross a
# partition, and legalization then moves them out into the channels, up to
# hundreds of microns away: one reset leg lost 376 ps that way. Timing is
# repaired once more from the legal places, and the new cells legalized.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
