set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# MACRO SIZES
set bank_w 8.36
set bank_h 28.0
set ctx_w 8.36
set ctx_h 33.6
set trace_w 16.72
set trace_h 84.0

# BANDS
# South band: slot input registers, ring node, event FIFO, BIST, clock entry.
# Lower band: four facing pairs of corner-turn banks, back to back from the
# west edge, with the rotators and channel reorder in their channels.
# North band: the trace pairs at both ends and the context SRAMs between them.
set bank_channel $::env(BANK_CHANNEL)
set trace_channel $::env(TRACE_CHANNEL)
set ctx_channel $::env(CTX_CHANNEL)
set lower_y [expr {$core_y0 + $::env(SOUTH_BAND)}]
set north_y [expr {$core_y1 - $trace_h}]
# Pairs stand 0.1 um apart, so that after the snap to the M5 tracks the
# banks of neighbouring pairs keep their obstructions 0.024 um or more apart.
set bank_pair_w [expr {2 * $bank_w + $bank_channel + 0.1}]
set bank_x1 [expr {$core_x0 + 4 * $bank_pair_w}]
