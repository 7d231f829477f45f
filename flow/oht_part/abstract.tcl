foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out $::env(OUT_DIR)

# TIMING VIEW
# Read from the functional constraints less their driving cells, which would
# otherwise be counted into every arc of the view.
# The routed partition's views take its extracted wires and built tree, and
# the port budgets then count from the tree's mean arrival, as at sign-off.
if {[info exists ::env(SPEF_FILE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name oht_part $out/$::env(VIEW_LIB)
if {![info exists ::env(VIEW_LEF)]} {
  exit
}

# LEF ABSTRACT
# Every layer up to M5 is closed. On M6 only the signal tracks between the
# reserved ones are closed; the reserved tracks stay open for the top's buses
# and the supply straps stay open as pins. Each closed track is a shape one
# wire wide: one shape over both tracks of a pair is wide enough to ask for
# 0.072 um of spacing, which closed the reserved tracks beside it too.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $out/oht_part.full.lef

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set strap_rows {}
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      dict set strap_rows [expr {int(floor(([ord::dbu_to_microns [$box yMin]] - 0.016) / 0.192))}] 1
    }
  }
}
set stripes ""
for {set row 0} {0.016 + 0.192 * $row + 0.144 <= $height} {incr row} {
  if {[dict exists $strap_rows $row]} {
    continue
  }
  foreach offset {0.048 0.112} {
    set low [expr {0.016 + 0.192 * $row + $offset}]
    append stripes [format "     RECT  0 %.3f %.3f %.3f ;\n" $low $width [expr {$low + 0.032}]]
  }
}

# The partition's own M6 wires are closed where they lie. Rows that hold
# supply straps stay open above, and the corner turn's extra pairs end at
# the register files, where the partition routes its own wires along the
# same tracks; open there, they took the top's wires into shorts with them
# (sign-off's LVS of run 44).
set wire_shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  $wire_shapes begin [$net getWire]
  while {[$wire_shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || "M6" ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "M6"} {
      continue
    }
    append stripes [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
      [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
      [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]
  }
}

set handle [open $out/oht_part.full.lef]
set text [read $handle]
close $handle
set pattern "    LAYER M6 ;\n     RECT  0 0 \[0-9.\]+ \[0-9.\]+ ;\n"
if {![regsub $pattern $text "    LAYER M6 ;\n$stripes" text]} {
  utl::error FLW 921 "The abstract has no closed M6 layer to open."
}
set handle [open $out/$::env(VIEW_LEF) w]
puts -nonewline $handle $text
close $handle
file delete $out/oht_part.full.lef
