# SETTINGS
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {message} {
    puts "power: $message"
    exit 1
}

set level [setting POWER_LEVEL]
set def_file [setting POWER_DEF]
set sdc_file [setting POWER_SDC]
set saif_file [setting POWER_SAIF]
set scopes [setting POWER_SCOPES]
set window_ps [setting POWER_WINDOW_PS]
set out_file [setting POWER_OUT]

foreach file [concat [setting POWER_LEFS] [setting POWER_LIBS] [list $def_file $sdc_file $saif_file]] {
    if {![file readable $file]} {
        give_up "input missing: $file"
    }
}

# LIBRARIES AND LAYOUT
foreach lef [setting POWER_LEFS] {
    read_lef $lef
}
foreach lib [setting POWER_LIBS] {
    read_liberty $lib
}
read_def $def_file
read_sdc $sdc_file

# Extracted parasitics where the layout is routed, else estimates from placement.
set spef_file [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics extracted
} else {
    source [setting POWER_RC]
    estimate_parasitics -placement
    set parasitics estimated
}

# MACRO CLOCK PINS
# Each SRAM clock pin sits behind its own gate, which opens only for an access
# on that port, so half the pin's transitions count the accesses.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![string match fake* $master]} {
        continue
    }
    foreach pin {clk wclk rclk} {
        if {[[$inst getMaster] findMTerm $pin] ne "NULL"} {
            lappend macro_clocks [get_pins "[$inst getName]/$pin"] $master
        }
    }
}
if {[llength $macro_clocks] == 0 && $level eq "oht_part"} {
    give_up "no SRAM clock pins found in $def_file"
}

# POWER BY SCOPE
# Standard-cell power leaves out the macros' own Liberty figures, which are
# placeholders. Macro power is estimated later from the access counts.
set out [open $out_file w]
puts $out "parasitics $parasitics"
file delete $out_file.annotation
foreach scope $scopes {
    read_saif -scope $scope $saif_file
    report_activity_annotation >> $out_file.annotation
    report_power -format json -digits 5 > $out_file.json
    set handle [open $out_file.json]
    regsub -all {[\s"]} [read $handle] "" flat
    close $handle
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![regexp "$group:\\{internal:(\[^,\]+),switching:(\[^,\]+),leakage:(\[^,\]+),total:(\[^\}\]+)\\}" $flat -> internal switching leakage total]} {
            give_up "no $group line in the power report of $scope"
        }
        dict set power $group $total
    }
    set cell_mw [expr {1000.0 * ([dict get $power Total] - [dict get $power Macro])}]
    puts $out [format "scope %s cells_mw %.6f sequential_mw %.6f combinational_mw %.6f clock_mw %.6f" \
        $scope $cell_mw [expr {1000.0 * [dict get $power Sequential]}] \
        [expr {1000.0 * [dict get $power Combinational]}] [expr {1000.0 * [dict get $power Clock]}]]
    puts [format "%-24s standard cells %.4f mW" $scope $cell_mw]

    foreach {pin master} $macro_clocks {
        lassign [get_property $pin activity] density duty origin
        set accesses [expr {round($density * $window_ps * 1e-12 / 2.0)}]
        puts $out "scope $scope macro [get_full_name $pin] $master accesses $accesses origin $origin"
    }
}
close $out
