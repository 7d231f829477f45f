proc ports_by_index {pattern} {
  set found {}
  foreach port [get_ports -quiet $pattern] {
    set name [get_full_name $port]
    set index 0
    regexp {\[([0-9]+)\]$} $name -> index
    lappend found [list $index $name]
  }
  set names {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend names [lindex $pair 1]
  }
  return $names
}

# Spreads the ports evenly over a stretch of one edge, each on a track of the
# pin layer: north on M7 tracks (x = 0.016 + 0.064 k), east on M6 tracks
# (y = 0.016 + 0.064 k) that are not kept for the buses over the partitions.
proc place_edge {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set along [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {round(($along - 0.016) / 0.064)}]
    if {$edge eq "north"} {
      set x [expr {0.016 + 0.064 * $track}]
      set y [expr {[ord::dbu_to_microns [$die yMax]] - 0.192}]
      place_pin -pin_name $name -layer M7 -pin_size {0.032 0.384} -location [list $x $y]
    } else {
      if {$track % 3 == 0} {
        incr track
      }
      set x [expr {[ord::dbu_to_microns [$die xMax]] - 0.192}]
      set y [expr {0.016 + 0.064 * $track}]
      place_pin -pin_name $name -layer M6 -pin_size {0.384 0.032} -location [list $x $y]
    }
    set along [expr {$along + $step}]
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set part [[ord::get_db] findMaster oht_part]
set width [ord::dbu_to_microns [$part getWidth]]
set height [ord::dbu_to_microns [$part getHeight]]
set channel $::env(CHANNEL)

# SLOT INPUTS
# Each deframer bus enters on the north edge above its own partition: the
# upper row's over the west half of the column, the lower row's over the
# east half, from where it runs south on M7 over the upper row.
set placed {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_x0 + $column * ($width + $channel)}]
  foreach part [list $column [expr {$column + 4}]] half {0 1} {
    set names {}
    for {set byte 0} {$byte < 16} {incr byte} {
      set data [ports_by_index slot${part}_data*]
      lappend names {*}[lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
      lappend names [lindex [ports_by_index slot${part}_dflag*] $byte]
    }
    lappend names slot${part}_valid slot${part}_sof
    foreach bus {mfas omfi psi} {
      lappend names {*}[ports_by_index slot${part}_$bus*]
    }
    set from [expr {$x + 1.0 + $half * $width / 2.0}]
    place_edge $names north $from [expr {$from + $width / 2.0 - 2.0}]
    lappend placed {*}$names
  }
}

# EAST EDGE
# The clock enters at the central channel, with the resets and test
# controls beside it. Above it the AHB port and the events, below it JTAG
# and the scan chains.
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set centre [list core_clk core_rst_n ahb_hclk ahb_hresetn test_mode scan_en]
place_edge $centre east [expr {$middle - 3.0}] [expr {$middle + 3.0}]
lappend placed {*}$centre

set upper {}
foreach pattern {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready
                 ahb_hreadyout ahb_hresp ahb_hrdata*} {
  lappend upper {*}[ports_by_index $pattern]
}
lappend upper evt_valid evt_ready {*}[ports_by_index evt_data*]
place_edge $upper east [expr {$middle + 6.0}] [expr {$core_y1 - 2.0}]
lappend placed {*}$upper

set lower [list jtag_tck jtag_tms jtag_tdi jtag_trst_n jtag_tdo]
lappend lower {*}[ports_by_index scan_in*] {*}[ports_by_index scan_out*]
place_edge $lower east [expr {$core_y0 + 2.0}] [expr {$middle - 6.0}]
lappend placed {*}$lower

# COVERAGE
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 901 "Port [$bterm getName] has no place on the edges."
  }
}
