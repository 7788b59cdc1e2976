# Capture registers at the SRAM pins, then global placement
source [file join [file dirname [info script]] open.tcl]

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Row orientation by height, and the keep-outs to stay clear of
set row_orient {}
foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }
set keep_outs [lmap blockage [$block getBlockages] { set box [$blockage getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]

# The flip-flops that a read-data pin drives alone, straight (a pipeline and a ring capture at most) or through a
# few gates of their own. Where the settings allow it, a pin's own flops are tiled even when the pin also drives
# gates, such as a bank's capture beside the multiplexer of the ring's read register.
proc flop_loads {net} {
    set flops {}
    set gates {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
            lappend flops $inst
        } else {
            lappend gates $inst
        }
    }
    list $flops $gates
}
proc capture_flops {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        lassign [flop_loads $net] flops gates
        if {[llength $flops] && [llength $flops] <= 2 && ([llength $gates] == 0 || $::capture_beside_gates)} { return $flops }
        if {[llength $flops] || [llength $gates] != 1} { return {} }
        set net NULL
        foreach output [[lindex $gates 0] getITerms] {
            if {[$output isOutputSignal]} { set net [$output getNet] }
        }
    }
    return {}
}

# Is a span of a row free of keep-outs and of flops put there already
proc span_free {y x0 x1 taken} {
    global core row_height keep_outs
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} { return 0 }
    foreach box $keep_outs {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y + $row_height > $by0} { return 0 }
    }
    foreach span $taken {
        lassign $span tx0 tx1
        if {$x0 < $tx1 && $x1 > $tx0} { return 0 }
    }
    return 1
}

# Tile each SRAM's capture registers in rows against its pins: each flop in the row nearest the macro that has
# room within a few sites of its pin, so that the read data travels straight across the keep-out
set capture_rows 5
set tiled 0
set moved_um 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]

    # A macro standing with its pins east: each flop in the rows at its pin, from the keep-out eastward
    if {[$inst getOrient] eq "R90"} {
        set edge [expr {[$core xMin] + int(ceil(double([$box xMax] + round($pin_halo_um * $dbu) - [$core xMin]) / $site_width)) * $site_width}]
        set taken {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            set pin_row [expr {[$core yMin] + int(floor(double($y - [$core yMin]) / $row_height)) * $row_height}]
            foreach flop [capture_flops $iterm] {
                if {[$flop getPlacementStatus] eq "FIRM"} continue
                set width [[$flop getMaster] getWidth]
                set placed 0
                for {set column 0} {$column < 8 && !$placed} {incr column} {
                    foreach rows {0 1 -1 2 -2} {
                        set row_y [expr {$pin_row + $rows * $row_height}]
                        set row_spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
                        set x0 [expr {$edge + $column * $width}]
                        if {[dict exists $row_orient $row_y] && [span_free $row_y $x0 [expr {$x0 + $width}] $row_spans]} {
                            $flop setOrient [dict get $row_orient $row_y]
                            $flop setLocation $x0 $row_y
                            $flop setPlacementStatus FIRM
                            dict lappend taken $row_y [list $x0 [expr {$x0 + $width}]]
                            set moved_um [expr {$moved_um + abs($row_y + $row_height / 2 - $y) / double($dbu)}]
                            incr tiled
                            set placed 1
                            break
                        }
                    }
                }
                if {!$placed} { puts "place: no room for [$flop getName] at its pin" }
            }
        }
        continue
    }
    if {$pins_down} {
        set first [expr {[$core yMin] + int(floor(double([$box yMin] - round($pin_halo_um * $dbu) - [$core yMin]) / $row_height) - 1) * $row_height}]
        set step [expr {-$row_height}]
    } else {
        set first [expr {[$core yMin] + int(ceil(double([$box yMax] + round($pin_halo_um * $dbu) - [$core yMin]) / $row_height)) * $row_height}]
        set step $row_height
    }
    set taken {}

    # Read-data pins from west to east. A flop that two banks reach through one multiplexer (the ring's read
    # register of the plan banks) is tiled at the first bank that finds it.
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        foreach flop [capture_flops $iterm] {
            if {[$flop getPlacementStatus] ne "FIRM"} { lappend pins [list $x $flop] }
        }
    }
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x flop
        set width [[$flop getMaster] getWidth]
        set want [expr {[$core xMin] + round(double($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]

        # Nearest free place: rows outward from the macro, then sites outward from the pin
        set placed 0
        for {set reach 0} {$reach <= 64 && !$placed} {incr reach 4} {
            for {set index 0} {$index < $capture_rows && !$placed} {incr index} {
                set y [expr {$first + $index * $step}]
                set row_spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
                foreach offset [list $reach -$reach [expr {$reach + 1}] [expr {-$reach - 1}] [expr {$reach + 2}] [expr {-$reach - 2}] [expr {$reach + 3}] [expr {-$reach - 3}]] {
                    set x0 [expr {$want + $offset * $site_width}]
                    if {[span_free $y $x0 [expr {$x0 + $width}] $row_spans]} {
                        $flop setOrient [dict get $row_orient $y]
                        $flop setLocation $x0 $y
                        $flop setPlacementStatus FIRM
                        dict lappend taken $y [list $x0 [expr {$x0 + $width}]]
                        set moved_um [expr {$moved_um + abs($x0 + $width / 2 - $x) / double($dbu)}]
                        incr tiled
                        set placed 1
                        break
                    }
                }
            }
        }
        if {!$placed} { puts "place: no room for [$flop getName] at its pin" }
    }
}
puts [format "place: %d capture registers tiled at the SRAM pins, %.1f um from their pins on average" $tiled [expr {$tiled ? $moved_um / $tiled : 0}]]

# Tile each gate that selects between two banks' captures of one bit in the rows between them, under the bit's
# pins. The mirrored banks put a bit's two pins one above the other, so one selected wire leaves along the strip
# instead of two captured ones.
if {$capture_select_at_pins} {
    set firm_boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { lappend firm_boxes [$inst getBBox] }
    }
    set selects 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] isBlock]} continue
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        set drivers {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach source [[$iterm getNet] getITerms] {
                if {![$source isOutputSignal]} continue
                set flop [$source getInst]
                if {[$flop getPlacementStatus] eq "FIRM" && [string match sg13g2_*df* [[$flop getMaster] getName]]} { lappend drivers $flop }
            }
        }
        if {[llength $drivers] != 2} continue
        lassign [lmap flop $drivers { $flop getBBox }] low high
        if {[$low yMin] > [$high yMin]} { lassign [list $high $low] low high }
        if {abs([$low xMin] - [$high xMin]) > 64 * $site_width || [$high yMin] - [$low yMin] > 2 * $capture_rows * $row_height + round(($plan_bank_gap_um + 1) * $dbu)} continue
        set width [[$inst getMaster] getWidth]
        set want [expr {[$core xMin] + round(double(([$low xMin] + [$high xMin]) / 2 - [$core xMin]) / $site_width) * $site_width}]

        # Nearest free place in the rows between the two captures, sites outward from under the pins
        set placed 0
        for {set reach 0} {$reach <= 64 && !$placed} {incr reach} {
            foreach offset [list $reach -$reach] {
                set x0 [expr {$want + $offset * $site_width}]
                for {set y [expr {[$low yMin] + $row_height}]} {$y < [$high yMin] && !$placed} {incr y $row_height} {
                    if {![span_free $y $x0 [expr {$x0 + $width}] {}]} continue
                    set clear 1
                    foreach box $firm_boxes {
                        if {$x0 < [$box xMax] && $x0 + $width > [$box xMin] && $y < [$box yMax] && $y + $row_height > [$box yMin]} { set clear 0; break }
                    }
                    if {!$clear} continue
                    $inst setOrient [dict get $row_orient $y]
                    $inst setLocation $x0 $y
                    $inst setPlacementStatus FIRM
                    lappend firm_boxes [$inst getBBox]
                    incr selects
                    set placed 1
                }
                if {$placed} break
            }
        }
    }
    puts "place: $selects bank selects tiled between their captures"
}

# Tile each pair sum's registers at the east end of the band of its two lines, the last one in the region above
# the stack, so that each pair's single add and the tap slices that feed it stay in their own band
if {$pair_sums_in_bands} {
    set lines {}
    foreach inst [$block getInsts] {
        if {[string match g_line* [$inst getName]] && [[$inst getMaster] isBlock]} { lappend lines [$inst getBBox] }
    }
    set lines [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $lines]
    set bands {}
    for {set index 0} {$index + 1 < [llength $lines]} {incr index 2} {
        lappend bands [list [[lindex $lines $index] yMax] [[lindex $lines [expr {$index + 1}]] yMin]]
    }
    set top [[lindex $lines end] yMax]
    lappend bands [list $top [expr {$top + 2 * round($pin_halo_um * $dbu) + 20 * $row_height}]]
    set span [expr {round($pair_sum_span_um * $dbu)}]
    set x_start [expr {[$core xMin] + (([[lindex $lines 0] xMax] - $span - [$core xMin]) / $site_width) * $site_width}]
    set index 0
    foreach band $bands {
        lassign $band low high
        set flops {}
        foreach inst [$block getInsts] {
            if {[regexp "^u_sum\\.band_\[iq\]\\\\\\\[$index\\\\\\\]" [$inst getName]]} { lappend flops $inst }
        }
        set y [expr {[$core yMin] + (($low + $high) / 2 - [$core yMin]) / $row_height * $row_height}]
        set x $x_start
        set taken {}
        foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
            set width [[$flop getMaster] getWidth]
            while {![span_free $y $x [expr {$x + $width}] [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]} {
                set x [expr {$x + $site_width}]
                if {$x + $width > $x_start + $span} {
                    set x $x_start
                    set y [expr {$y + $row_height}]
                    if {$y + $row_height > $high} { error "place: no room for the pair sum of band $index" }
                }
            }
            $flop setOrient [dict get $row_orient $y]
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + $width}]]
            set x [expr {$x + $width}]
        }
        puts [format "place: %d pair sum registers of band %d tiled from %.1f um up" [llength $flops] $index \
            [expr {double(($low + $high) / 2) / $dbu}]]
        incr index
    }
}

# Global placement around them
global_placement -density 0.62 -timing_driven

# Free the capture registers for repair and legalization
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# Stop here on a gap in the constraints, a macro off its grid or an open supply pin
check_constrained $build/6_global_place.check_setup.txt
check_macros
check_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 6_global_place
