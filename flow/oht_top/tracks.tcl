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

# CLOSED V5
# The partition drops its own V5 onto each M5 pin within the pin's first
# 0.384 um, and the abstract shows no cut layer, so the top's router put its
# V5 on the same pins 0.032 um from the partition's, against 0.033 um (three
# V5.S.1-2-3 markers at u_part2's and u_part3's lower edges in run 56). V5 is
# closed over the whole partition: the top reaches the pins on M5 from the
# channel, and over the partitions it routes on M6 and M7 only.
set size ""
foreach line $lines {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
    set size [list $width $height]
    break
  }
}
if {$size eq ""} {
  error "No SIZE in $source_lef."
}

set output {}
set layer ""
set split 0
set obs 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    lappend output $line "    LAYER V5 ;" [format "     RECT  0 0 %s %s ;" {*}$size]
    incr obs
    continue
  }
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
if {$obs != 1} {
  error "Expected one OBS section in $source_lef, found $obs."
}
puts "$split M6 obstructions drawn one track at a time, V5 closed over the partition"
