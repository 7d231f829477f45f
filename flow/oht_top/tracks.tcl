lassign $argv source_lef target_lef

# CLOSED M6 TRACKS
# The abstract closes each pair of partition signal tracks between two
# reserved tracks with one 0.096 um shape. M6 wants 0.072 um from a shape
# over 0.033 um wide, so that shape also closes the reserved tracks beside it
# and the top's router sees no M6 over the partitions. Each closed track is
# drawn on its own, one wire wide, which leaves the reserved tracks open at
# the layer's 0.032 um spacing.
set handle [open $source_lef]
set lines [split [read $handle] "\n"]
close $handle

set output {}
set layer ""
set split 0
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend output $line
    continue
  }
  if {$layer eq "M6" && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x0 y0 x1 y1]
      && $y1 - $y0 > 0.033} {
    for {set track [expr {int(ceil(($y0 - 0.016) / 0.064 - 1e-6))}]} {0.016 + 0.064 * $track + 0.016 <= $y1 + 1e-6} {incr track} {
      set centre [expr {0.016 + 0.064 * $track}]
      lappend output [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 [expr {$centre - 0.016}] $x1 [expr {$centre + 0.016}]]
    }
    incr split
    continue
  }
  if {[regexp {^\s*END\s} $line]} {
    set layer ""
  }
  lappend output $line
}
set handle [open $target_lef w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "$split M6 obstructions drawn one track at a time"
