# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# with the tree marked as built before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The tree clocks the top's registers as late as the latest partition's
# registers but leaves the nearer partitions' pins up to 300 ps early
# (u_part0 at 0.62 ns, u_part3 at 0.81 ns, the top's mean 1.35 ns in run
# 24), so their slot inputs missed setup against the budget that counts
# from the top's mean. Each pin gets a chain of buffers in front of it
# until its arrival plus the partition's own clock latency, midway between
# the view's shortest and longest clock tree path, meets the mean. Setup
# repair would take the buffers out again for the partitions' event
# outputs (run 26), so they are kept from it.
proc view_latency {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text]
    if {$at >= 0} {
      set at [string first "values(\"" $text $at]
    }
    if {$at < 0 || [scan [string range $text [expr {$at + 8}] end] %f value] != 1} {
      utl::error FLW 951 "No $type in $lib_file."
    }
    lappend values $value
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    utl::error FLW 952 "No rising core_clk arrival at $pin."
  }
  expr {($early + $late) / 2.0}
}

set corner [lindex $::env(CORNERS) 0]
set latency [view_latency [lindex $::env(ADDITIONAL_LIBS) 0]]
set target [expr {[mean_clock_arrival core_clk $corner] - $latency}]
set block [ord::get_db_block]
set delay_cell [get_lib_cells $::env(PART_CLOCK_DELAY_CELL)]
set step_limit 40
for {set part 0} {$part < 8} {incr part} {
  set pin [get_pins u_part$part/core_clk]
  set box [[[$block findInst u_part$part] findITerm core_clk] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set before [pin_arrival $pin $corner]
  set added 0
  while {[pin_arrival $pin $corner] < $target - 10.0 && $added < $step_limit} {
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
      -buffer_name part_clock_delay_$part -net_name part_clock_$part]
    set_dont_touch $delay
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 953 [format "u_part%d/core_clk: %.1f ps, then %.1f ps after %d buffers (target %.1f ps)." \
    $part $before [pin_arrival $pin $corner] $added $target]
}

# HOLD IN SHIFT
# In shift the tester may change the inputs 0 ps after the clock, where func
# allows 50 ps. Hold is repaired against the smaller bound, so that the input
# registers hold in both modes.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {slot* evt_ready}]
set_input_delay {*}[at_mean_arrival ahb_hclk] -min 0 \
  [get_ports {ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready}]

# Setup repair after the tree strung BUFx2 repeaters along the routes
# between the partitions and the east strip, with slews of 300 to 530 ps
# and 160 ps a stage (run 17, evt_data into the event merger). It gets the
# strong buffers only, as the repair at placement does; hold repair then
# has every buffer and delay cell again.
set weak_buffers [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_*}]
set_dont_use $weak_buffers
repair_timing_helper -setup

# HOLD
unset_dont_use $weak_buffers
repair_timing_helper -hold

# PORT BUFFERS
# Repair splits an input port's net and can leave loads on the port itself
# (core_rst_n in run 37, beside its buffer), where each port wants a buffer
# or delay cell of its own. Such a port gets one buffer in front of all its
# loads.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match {[BH][UB]*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx8_ASAP7_75t_R \
    -buffer_name port_buffer_[$bterm getName] -net_name port_net_[$bterm getName]
  incr port_buffers
}
utl::info FLW 954 "Buffered $port_buffers input ports again."
detailed_placement
check_placement -verbose
