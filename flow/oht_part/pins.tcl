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

# Spreads the ports evenly over [x_from, x_to] on the south edge, each on an
# M5 track.
proc place_south {names x_from x_to} {
  set count [llength $names]
  set step [expr {($x_to - $x_from) / $count}]
  set x [expr {$x_from + $step / 2.0}]
  foreach name $names {
    set track [expr {round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.384} \
      -location [list [expr {0.012 + 0.048 * $track}] 0.192]
    set x [expr {$x + $step}]
  }
}

source $::env(DESIGN_DIR)/bands.tcl
set block [ord::get_db_block]

# SLOT INPUTS
# Byte lanes west to east, each byte beside its GMP flag, then the frame
# marks and the HO overhead that the multiframe unit reads.
set slot_pins {}
set data [ports_by_index slot_data*]
set flag [ports_by_index slot_dflag*]
for {set byte 0} {$byte < 16} {incr byte} {
  lappend slot_pins {*}[lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  lappend slot_pins [lindex $flag $byte]
}
lappend slot_pins slot_valid slot_sof
foreach bus {slot_mfas slot_omfi slot_psi} {
  lappend slot_pins {*}[ports_by_index $bus*]
}
place_south $slot_pins [expr {$core_x0 + 2.0}] $bank_x1

# CLOCK, RING, EVENTS, BIST AND SCAN
set east_pins [list core_clk core_rst_n {*}[ports_by_index part_id*]]
foreach direction {ring_in ring_out} {
  foreach field {valid write done error part addr be data} {
    lappend east_pins {*}[ports_by_index ${direction}_$field*]
  }
}
lappend east_pins evt_valid {*}[ports_by_index evt_data*] evt_ready
lappend east_pins bist_en bist_done {*}[ports_by_index bist_fail*]
lappend east_pins scan_en test_mode {*}[ports_by_index scan_in*] {*}[ports_by_index scan_out*]
place_south $east_pins [expr {$bank_x1 + 2.0}] [expr {$core_x1 - 2.0}]

# COVERAGE
set placed [concat $slot_pins $east_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 901 "Port [$bterm getName] has no place in the south edge order."
  }
}
