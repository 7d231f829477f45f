lassign $argv lef_file channel strip

set handle [open $lef_file]
set width ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
    break
  }
}
close $handle
if {$width eq ""} {
  puts stderr "no SIZE in $lef_file"
  exit 1
}

# ROWS OF PARTITIONS
# Same rounding as macros.tcl, rows on 0.192 um.
set site 0.054
set row 0.27
set margin 2.16
set lower_y [expr {0.192 * ceil($margin / 0.192)}]
set upper_y [expr {0.192 * ceil(($lower_y + $height + $channel) / 0.192)}]

# EAST STRIP
# It starts in the middle of the last channel and is rounded up to whole
# sites, the core to whole rows, the die height to M6 tracks.
set strip_x0 [expr {$margin + 4 * ($width + $channel) - $channel / 2.0}]
set core_width [expr {$site * ceil(($strip_x0 + $strip - $margin) / $site - 1e-6)}]
set core_height [expr {$row * ceil(($upper_y + $height - $margin) / $row - 1e-6)}]
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {0.192 * ceil(($core_y1 + $margin) / 0.192 - 1e-6)}]

puts [format "0 0 %.3f %.3f %.3f %.3f %.3f %.3f" $die_x1 $die_y1 $margin $margin $core_x1 $core_y1]
