# Floorplan trial figures
set stage $::env(TRIAL_STAGE)
set ::env(FLOW_FROM) $::env(FLOW_BUILD)/$stage.odb
source [file join [file dirname [info script]] .. flow open.tcl]

proc um {value} { expr {double($value) / $::dbu} }
set core [$block getCoreArea]

# Macros by role
set lines {}
set frame_buffer ""
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        regexp {g_line\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend lines [list $index $inst]
    } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        set frame_buffer $inst
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend banks $inst
    }
}
set lines [lmap pair [lsort -integer -index 0 $lines] { lindex $pair 1 }]
if {[llength $lines] < 4 || $frame_buffer eq "" || ![llength $banks]} { error "trial: macros not found" }

# Tap bands: the rows between the two lines of each pair, across the stack's width with its halos
set stack_x0 [expr {[[[lindex $lines 0] getBBox] xMin] - round($halo_um * $dbu)}]
set stack_x1 [expr {[[[lindex $lines 0] getBBox] xMax] + round($halo_um * $dbu)}]
set bands {}
for {set index 0} {$index < [llength $lines]} {incr index 2} {
    set low [[[lindex $lines $index] getBBox] yMax]
    if {$index + 1 < [llength $lines]} {
        set high [[[lindex $lines [expr {$index + 1}]] getBBox] yMin]
    } else {
        set high [expr {[tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] yMin }]] - round($halo_um * $dbu)}]
    }
    lappend bands [list $low $high]
    puts [format "trial: band %d from %.2f to %.2f um, %.2f um high" [expr {$index / 2}] [um $low] [um $high] [um [expr {$high - $low}]]]
}

# Cells of each tap slice: its registers and the gates in their input cones back to the previous registers
proc is_register {inst} { string match sg13g2_*df* [[$inst getMaster] getName] }
set owner [dict create]
set line_count [llength $lines]
set slice_registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_line\\?\[(\d+)\\?\]\.u_tap\.} [$inst getName] -> line] && [is_register $inst]} {
        dict lappend slice_registers $line $inst
    }
}
for {set line 0} {$line < $line_count} {incr line} {
    set queue [expr {[dict exists $slice_registers $line] ? [dict get $slice_registers $line] : {}}]
    if {![llength $queue]} { error "trial: no registers of tap slice $line" }
    set seen [dict create]
    foreach inst $queue { dict set seen [$inst getName] 1 }
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        dict lappend owner [$inst getName] $line
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
            foreach source [[$iterm getNet] getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                if {[[$driver getMaster] isBlock] || [is_register $driver]} continue
                if {[dict exists $seen [$driver getName]]} continue
                dict set seen [$driver getName] 1
                lappend queue $driver
            }
        }
    }
}

# Area of each slice inside and outside its band
set inside [lrepeat $line_count 0.0]
set outside [lrepeat $line_count 0.0]
set west [lrepeat $line_count 0.0]
dict for {name owners} $owner {
    set owners [lsort -unique $owners]
    if {[llength $owners] != 1} continue
    set line [lindex $owners 0]
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [lindex $bands [expr {$line / 2}]] low high
    if {$x >= $stack_x0 && $x <= $stack_x1 && $y >= $low && $y <= $high} {
        lset inside $line [expr {[lindex $inside $line] + $area}]
    } else {
        lset outside $line [expr {[lindex $outside $line] + $area}]
        if {$x < $stack_x0} { lset west $line [expr {[lindex $west $line] + $area}] }
    }
}
set total_out 0.0
for {set line 0} {$line < $line_count} {incr line} {
    set all [expr {[lindex $inside $line] + [lindex $outside $line]}]
    puts [format "trial: slice %d %.0f um2, %.0f um2 (%.1f%%) outside its band, %.0f um2 of it west of the stack" \
        $line $all [lindex $outside $line] [expr {$all > 0 ? 100.0 * [lindex $outside $line] / $all : 0}] [lindex $west $line]]
    set total_out [expr {$total_out + [lindex $outside $line]}]
}
puts [format "trial: tap slices outside their bands %.0f um2" $total_out]

# Nets across the frame buffer's level in the west region, against the opening beside it
set fb [$frame_buffer getBBox]
set level_low [expr {[$fb yMin] - round($halo_um * $dbu)}]
set level_high [expr {[$fb yMax] + round($halo_um * $dbu)}]
set west_x1 [expr {$stack_x0 - round($west_corridor_um * $dbu)}]
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set above 0
    set below 0
    set west_pins 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$x > $west_x1} continue
        incr west_pins
        if {$y > $level_high} { set above 1 }
        if {$y < $level_low} { set below 1 }
    }
    foreach bterm [$net getBTerms] {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {$box eq ""} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] > $west_x1} continue
        if {$y > $level_high} { set above 1 }
        if {$y < $level_low} { set below 1 }
    }
    if {$above && $below} { incr crossing }
}
set blocked [expr {min([$fb xMax] + round($halo_um * $dbu), $west_x1) - max([$fb xMin] - round($halo_um * $dbu), [$core xMin])}]
set opening [expr {$west_x1 - [$core xMin] - $blocked}]
set tracks [expr {int([um $opening] / $track_pitch_x_um)}]
puts [format "trial: frame buffer %s at %.2f %.2f, level %.2f to %.2f um" [$frame_buffer getOrient] [um [$fb xMin]] [um [$fb yMin]] [um $level_low] [um $level_high]]
puts [format "trial: %d nets cross the frame buffer's level west of the stack, opening %.2f um (%d tracks a vertical layer)" \
    $crossing [um $opening] $tracks]
