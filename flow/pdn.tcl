# Power grid
source [file join [file dirname [info script]] open.tcl]

# Supply nets of the cells and of the SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and TopMetal1 straps running north and south, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
# Join the rails to the stripes with stacks two cuts wide. Full-width stacks under each stripe took about ten
# Metal2 and Metal4 tracks at every rail, and the global router overflowed under the stripes.
add_pdn_connect -grid core -layers [list Metal1 $strap_layer] -max_columns 2

# Supply windows of an SRAM pin on Metal4, as a list of y ranges in the master's own frame
proc windows {master pin} {
    set ranges {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal4"} continue
            set range [list [$box yMin] [$box yMax]]
            if {$range ni $ranges} { lappend ranges $range }
        }
    }
    return $ranges
}

# Metal5 straps across one window, as many as its height takes at the macro pitch, centred in it
proc window_straps {low high width pitch} {
    set count [expr {max(1, int(floor(($high - $low - $width) / $pitch)) + 1)}]
    set first [expr {($low + $high) / 2.0 - ($count - 1) * $pitch / 2.0}]
    set centres {}
    for {set index 0} {$index < $count} {incr index} { lappend centres [expr {$first + $index * $pitch}] }
    return $centres
}

# One grid for each SRAM, with Metal5 straps inside the windows of its supply pins, placed by its orientation
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set height [expr {double([$master getHeight]) / $dbu}]

    # Standing macro: its Metal4 supply bars run north and south, so Metal5 straps of both nets cross all of them
    if {[$inst getOrient] in {R90 R270}} {
        regsub -all {[][\\.*+?(){}^$|]} $name {\\&} pattern
        define_pdn_grid -macro -name sram_$macros -instances [list "^$pattern\$"] -voltage_domains CORE -grid_over_boundary
        add_pdn_stripe -grid sram_$macros -layer Metal5 -width 3.0 -spacing 6.0 -pitch 18.0 -offset 3.0 -nets {VDD VSS}
        add_pdn_connect -grid sram_$macros -layers {Metal4 Metal5}
        add_pdn_connect -grid sram_$macros -layers [list Metal5 $strap_layer]
        puts "grid: $name stands, Metal5 straps of both nets across its Metal4 bars"
        incr macros
        continue
    }

    set mirrored [expr {[$inst getOrient] in {MX R180}}]
    set width 3.0
    set pitch 18.0

    # Power straps where VDD! and VDDARRAY! both reach, in the window of each
    set power {}
    foreach pin {VDD! VDDARRAY!} {
        set spans [windows $master $pin]
        set low [expr {double([tcl::mathfunc::max {*}[lmap span $spans { lindex $span 0 }]]) / $dbu}]
        set high [expr {double([tcl::mathfunc::min {*}[lmap span $spans { lindex $span 1 }]]) / $dbu}]
        lappend power {*}[window_straps $low $high $width $pitch]
    }
    set power [lsort -real $power]

    # Ground straps between and beside them, where VSS! runs the full height
    set ground {}
    foreach a [lrange $power 0 end-1] b [lrange $power 1 end] { lappend ground [expr {($a + $b) / 2.0}] }
    if {[lindex $power 0] - $pitch / 2.0 - $width / 2.0 > 0} { lappend ground [expr {[lindex $power 0] - $pitch / 2.0}] }
    if {[lindex $power end] + $pitch / 2.0 + $width / 2.0 < $height} { lappend ground [expr {[lindex $power end] + $pitch / 2.0}] }

    regsub -all {[][\\.*+?(){}^$|]} $name {\\&} pattern
    define_pdn_grid -macro -name sram_$macros -instances [list "^$pattern\$"] -voltage_domains CORE -grid_over_boundary
    foreach {net centres} [list VDD $power VSS $ground] {
        foreach centre $centres {
            set local [expr {$mirrored ? $height - $centre : $centre}]
            add_pdn_stripe -grid sram_$macros -layer Metal5 -width $width -nets $net -number_of_straps 1 \
                -pitch $pitch -offset [format %.2f [expr {round(($local - $width / 2.0) * 100) / 100.0}]]
        }
    }
    add_pdn_connect -grid sram_$macros -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$macros -layers [list Metal5 $strap_layer]
    puts [format "grid: %s gets %d power and %d ground straps on Metal5" $name [llength $power] [llength $ground]]
    incr macros
}

pdngen

# Every supply pin must reach the grid
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 5_pdn
