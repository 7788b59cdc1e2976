# Flow checks that stop a stage
set flow_dir [file dirname [file normalize [info script]]]

# Read a mode's SDC and stop on a name or an exception that matches nothing
proc read_constraints {mode sdc} {
    sta::with_output_to_variable text { read_sdc -mode $mode $sdc }
    puts -nonewline $text
    set misses [regexp -all -line -inline {^.*(STA-036[0-9]|STA-0471|not found|does nothing).*$} $text]
    if {[llength $misses]} {
        error "constraints: [llength $misses] lines of $sdc match nothing"
    }
}

# Time both modes at both corners. The functional mode takes the corners' own scenes, slow and fast, and scan
# shift gets two more, so that every repair also meets the shift mode's checks.
proc read_modes {} {
    read_constraints func $::func_sdc
    read_constraints shift $::shift_sdc
    set names [lmap scene [sta::scenes] { $scene name }]
    if {"shift_slow" ni $names} {
        define_scene shift_slow -mode shift -liberty [concat $::slow_lib $::macro_slow_libs]
        define_scene shift_fast -mode shift -liberty [concat $::fast_lib $::macro_fast_libs]
    }
    set_mode func
}

# Mode and corner of each scene
set scene_names {slow fast shift_slow shift_fast}
set scene_modes {slow func fast func shift_slow shift shift_fast shift}
set scene_corners {slow slow fast fast shift_slow slow shift_fast fast}

# Stop on an endpoint that no constraint times
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
    set text [read [set channel [open $report]]]
    close $channel
    if {[regexp {There (are|is) (\d+)} $text -> verb count] && $count > 0} {
        puts $text
        error "constraints: $count unconstrained or unclocked items, see $report"
    }
    puts "constraints: every endpoint is timed"
}

# Stop on a macro off the grids, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            error "macro $name is off the placement grid"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "macros: [expr {[llength $boxes] / 5}] legal"
}

# Stop on a supply pin that no supply net reaches
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr open
                if {$open <= 10} { puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is open" }
            }
        }
    }
    if {$open} { error "supply: $open supply pins are open" }
    puts "supply: every supply pin is connected"
}

# Save a stage as a database and a DEF
proc save_stage {name} {
    set build $::build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "stage $name saved"
}

# Print and keep a stage's timing and size figures, by mode and corner
proc report_timing_figures {stage} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill* [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}]; incr cells }
    }
    set figures {}
    foreach scene $::scene_names {
        set label [dict get $::scene_modes $scene]_[dict get $::scene_corners $scene]
        lappend figures setup_wns_${label}_ns [format %.3f [worst_slack -max -scene $scene]] \
            setup_tns_${label}_ns [format %.3f [total_negative_slack -max -scene $scene]] \
            hold_wns_${label}_ns [format %.3f [worst_slack -min -scene $scene]] \
            hold_tns_${label}_ns [format %.3f [total_negative_slack -min -scene $scene]]
    }
    lappend figures cells $cells cell_area_um2 [format %.0f $cell_area] \
        utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]
    set channel [open $::build/reports/${stage}_figures.txt w]
    foreach {label value} $figures {
        puts $channel "$label $value"
        puts "timing: $label $value"
    }
    close $channel
}

# Sum the overflow in a congestion report of the global router, which it writes only where there is some
proc report_overflow {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set overflow 0
    foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] { incr overflow $count }
    return $overflow
}

# Routing layers and the global router's capacity on each
proc set_routing_capacity {} {
    set_routing_layers -signal $::routing_layers -clock $::routing_layers
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Extract a routed layout from its DEF in a separate session, and time every scene on its corner's copy
proc extract_corners {def spef} {
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set log [file rootname $spef]_extract.log
    if {[catch {exec {*}$::env(RUN_EXTRACT) [file join $::flow_dir extract.tcl] > $log 2>@1} message]} {
        error "extract: extraction of $def failed, see $log"
    }
    foreach scene $::scene_names {
        read_spef -corner $scene [file rootname $spef]_[dict get $::scene_corners $scene].spef
    }
    puts "extract: every scene timed on [file rootname $spef]_*.spef"
}

# Worst setup and hold slack of every scene, and the scenes whose slack is under the floor given for each check
proc timing_misses {{setup_floor 0.0} {hold_floor 0.0}} {
    set misses {}
    foreach scene $::scene_names {
        set label "[dict get $::scene_modes $scene] [dict get $::scene_corners $scene]"
        foreach {side check floor} [list max setup $setup_floor min hold $hold_floor] {
            set slack [worst_slack -$side -scene $scene]
            puts [format "timing: %-5s %-11s worst slack %.3f ns" $check $label $slack]
            if {$slack < $floor} { lappend misses [list $scene $check $slack] }
        }
    }
    return $misses
}

# Resistance of each cut layer in ohms, as the technology LEF gives it
proc lef_cut_resistances {lef} {
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set found {}
    set layer ""
    set cut 0
    foreach line [split $text \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        }
    }
    if {![dict size $found]} { error "flow: no cut resistance in $lef" }
    return $found
}

# Skew of the sample clock at the slow corner: the spread of the latest rising arrivals at its register and SRAM
# clock pins
proc sample_clock_skew {} {
    set pins [all_registers -clock clk -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set arrivals {}
    foreach pin $pins {
        sta::with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
        if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { lappend arrivals $late }
    }
    if {![llength $arrivals]} { error "clock: no arrival at the sample clock's pins" }
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# A master's shape placed with its instance
proc placed_shape {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch [$inst getOrient] {
        R0 { list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] }
        MX { list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}] }
        MY { list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}] }
        R180 { list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}] }
        default { error "route: [$inst getName] has orientation [$inst getOrient]" }
    }
}

# Keep one via place free on every spare output that drives no net, so that a metal-only change can still reach
# it. The place is a via on a Metal2 track over the pin, clear of the cell's own Metal1, at the pin's end away from
# the cell's other pins, held by an obstruction of the via's Metal2 pad. A wider keep-out over the whole pin left
# the router no room for the ties of the inputs beside it.
proc keep_spare_outputs_open {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set metal1 [$tech findLayer Metal1]
    set metal2 [$tech findLayer Metal2]
    set gap [$metal1 getSpacing]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal2"} { error "route: a Metal2 obstruction is already in place" }
    }
    set pads {}
    foreach via [$tech getVias] {
        if {![$via isDefault] || [[$via getBottomLayer] getName] ne "Metal1" || [[$via getTopLayer] getName] ne "Metal2"} continue
        foreach box [$via getBoxes] {
            dict set pads [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[dict exists $pads Metal1] && [dict exists $pads Metal2]} break
    }
    if {![dict exists $pads Metal2]} { error "route: no default via from Metal1 to Metal2" }
    lassign [dict get $pads Metal1] low_x0 low_y0 low_x1 low_y1
    lassign [dict get $pads Metal2] pad_x0 pad_y0 pad_x1 pad_y1
    set tracks_x [lsort -integer -unique [[$block findTrackGrid $metal2] getGridX]]
    set tracks_y [lsort -integer -unique [[$block findTrackGrid $metal1] getGridY]]
    set count 0
    set missed {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue

            # The pin's Metal1 shapes, the cell's other Metal1 shapes, and the middle of its other signal pins
            set own {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] eq "Metal1"} { lappend own [placed_shape $inst $geometry] }
                }
            }
            set others {}
            set heights {}
            foreach other [$inst getITerms] {
                if {$other eq $iterm} continue
                foreach mpin [[$other getMTerm] getMPins] {
                    foreach geometry [$mpin getGeometry] {
                        if {[[$geometry getTechLayer] getName] eq "Metal1"} { lappend others [placed_shape $inst $geometry] }
                    }
                }
                if {[[$other getMTerm] getSigType] ni {POWER GROUND}} {
                    set other_box [$other getBBox]
                    lappend heights [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
                }
            }
            foreach obstruction [[$inst getMaster] getObstructions] {
                if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq "Metal1"} {
                    lappend others [placed_shape $inst $obstruction]
                }
            }
            set box [$iterm getBBox]
            set middle [expr {[llength $heights] ? [tcl::mathop::+ {*}$heights] / [llength $heights] : [$box yMin]}]
            set low_end [expr {$middle > ([$box yMin] + [$box yMax]) / 2}]

            # Take the place farthest from the other pins whose via sits on the pin and clear of the cell's Metal1
            set best ""
            foreach shape $own {
                lassign $shape sx0 sy0 sx1 sy1
                foreach x $tracks_x {
                    if {$x < $sx0 || $x > $sx1} continue
                    foreach y $tracks_y {
                        if {$y < $sy0 || $y > $sy1} continue
                        set clear 1
                        foreach other $others {
                            lassign $other ox0 oy0 ox1 oy1
                            if {$x + $low_x1 + $gap > $ox0 && $ox1 + $gap > $x + $low_x0 &&
                                $y + $low_y1 + $gap > $oy0 && $oy1 + $gap > $y + $low_y0} { set clear 0; break }
                        }
                        if {!$clear} continue
                        set score [expr {$low_end ? $y : -$y}]
                        if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $x $y] }
                    }
                }
            }
            if {$best eq ""} { lappend missed [$inst getName]/[[$iterm getMTerm] getName]; continue }
            lassign $best score x y
            odb::dbObstruction_create $block $metal2 [expr {$x + $pad_x0}] [expr {$y + $pad_y0}] \
                [expr {$x + $pad_x1}] [expr {$y + $pad_y1}]
            incr count
        }
    }
    puts "route: one via place kept free on each of $count spare outputs"
    if {[llength $missed]} { error "route: no via place clear of the cell on the spare outputs [lrange $missed 0 4]" }
}

# Take those obstructions off once the layout is routed
proc release_spare_outputs {} {
    set count 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] ne "Metal2"} continue
        odb::dbObstruction_destroy $obstruction
        incr count
    }
    puts "final: $count Metal2 obstructions over spare outputs taken off"
}
