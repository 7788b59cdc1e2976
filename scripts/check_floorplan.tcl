# Floorplan and scan check
source [file join [file dirname [info script]] .. flow settings.tcl]
set def $::env(CHECK_DEF)
set figures_file $::env(CHECK_FIGURES)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set failures 0

# Report one check
proc verdict {name ok detail} {
    puts [format "check: %-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}
proc um {value} { format %.2f [expr {double($value) / $::dbu}] }
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }

# Starting utilization and outline, from the floorplan's own figures
set figures {}
set channel [open $figures_file]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set figures {*}$line }
}
close $channel
set start [expr {[dict get $figures utilization_pct] / 100.0}]
verdict utilization [near $start $target_utilization 0.01] \
    [format "starting %.1f%% of the core, target %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict outline [near $ratio $aspect_ratio 0.01] [format "core %s x %s um, %.3f:1 wide" [um [$core dx]] [um [$core dy]] $ratio]

# Frozen die and core, to the database unit
set want_die [lmap value [list 0 0 $die_width_um $die_height_um] { expr {round($value * $dbu)} }]
set want_core [lmap value [list $core_margin_x_um $core_margin_y_um [expr {$core_margin_x_um + $core_width_um}] \
    [expr {$core_margin_y_um + $core_height_um}]] { expr {round($value * $dbu)} }]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
verdict frozen_die [expr {$die_box eq $want_die}] \
    "die [join [lmap value $die_box { um $value }]] um, frozen [join [lmap value $want_die { um $value }]] um"
verdict frozen_core [expr {$core_box eq $want_core}] \
    "core [join [lmap value $core_box { um $value }]] um, frozen [join [lmap value $want_core { um $value }]] um"

# Macros by the plan
set lines {}
set plan_banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    switch -glob $master {
        RM_IHPSG13_2P_256x32* { set frame_buffer $inst }
        RM_IHPSG13_1P_256x64* { lappend plan_banks $inst }
        RM_IHPSG13_1P_64x64* {
            regexp {g_line\\?\[(\d+)\\?\]} [$inst getName] -> index
            lappend lines [list $index $inst]
        }
    }
}
set lines [lmap pair [lsort -integer -index 0 $lines] { lindex $pair 1 }]
set fb [$frame_buffer getBBox]
set plan_banks [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $plan_banks]
if {$plan_banks_in_row} { set plan_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $plan_banks] }
set plan_table [lindex $plan_banks 0]
set pt [$plan_table getBBox]
set first_line [[lindex $lines 0] getBBox]
set strip_floor [expr {[$pt yMin] - round(($pin_halo_um + $plan_strip_um) * $dbu)}]
if {$frame_buffer_site eq "north_west"} {
    verdict frame_buffer [expr {[$frame_buffer getOrient] eq "R0" && [$fb xMin] == [$core xMin] && [$core yMax] - [$fb yMax] < $row_height}] \
        "[$frame_buffer getOrient] at [um [$fb xMin]] [um [$fb yMin]], north-west corner, pins south"
} else {
    # Frame buffer in the west region, its pin edge facing the strip within the gap that the settings give
    set want [expr {$frame_buffer_site eq "west_flat" ? "MX" : "R90"}]
    set pin_edge_gap [expr {$strip_floor - [$fb yMax]}]
    set ok [expr {[$frame_buffer getOrient] eq $want && [$fb xMin] - [$core xMin] < round($frame_buffer_west_um * $dbu) + $row_height
                  && $pin_edge_gap >= round($frame_buffer_gap_um * $dbu) && $pin_edge_gap < round($frame_buffer_gap_um * $dbu) + $row_height
                  && [$fb xMax] < [$first_line xMin]}]
    verdict frame_buffer $ok "[$frame_buffer getOrient] at [um [$fb xMin]] [um [$fb yMin]], west region, [um $pin_edge_gap] um below the strip"
}
if {$plan_banks_in_row} {
    set ok [expr {[$core yMax] - [$pt yMax] < $row_height && [$pt xMin] > [$first_line xMin] - round($halo_um * $dbu)}]
    set place "north row, east"
} elseif {[$core dx] >= $plan_row_min_core_um * $dbu} {
    set ok [expr {[$core yMax] - [$pt yMax] < $row_height && [$pt xMin] > [$fb xMax]}]
    set place "north row east of the frame buffer"
} else {
    set ok [expr {[$pt xMin] == [$first_line xMin] && [$pt yMax] < [$fb yMin]}]
    set place "top of the delay-line column, below the frame buffer"
}
verdict plan_table [expr {$ok && [$plan_table getOrient] eq "R0"}] "[$plan_table getOrient] at [um [$pt xMin]] [um [$pt yMin]], $place"
if {[llength $plan_banks] == 2 && $plan_banks_in_row} {
    set bank [lindex $plan_banks 1]
    set bb [$bank getBBox]
    set ok [expr {[$bank getOrient] eq "R0" && [$bb yMin] == [$pt yMin] && [$bb xMax] < [$pt xMin]}]
    verdict plan_bank_1 $ok "[$bank getOrient] at [um [$bb xMin]] [um [$bb yMin]], west of bank 0, pins facing the strip"
} elseif {[llength $plan_banks] == 2} {
    set bank [lindex $plan_banks 1]
    set bb [$bank getBBox]
    set ok [expr {[$bank getOrient] eq "MX" && [$bb xMin] == [$pt xMin] && [$bb yMax] < [$pt yMin]}]
    verdict plan_bank_1 $ok "[$bank getOrient] at [um [$bb xMin]] [um [$bb yMin]], under bank 0, pins facing it"
} elseif {[llength $plan_banks] != 1} {
    verdict plan_banks 0 "[llength $plan_banks] plan-table macros"
}
set plan_table $plan_banks
set ok [expr {[$first_line yMin] == [$core yMin]}]
set previous ""
set index 0
foreach inst $lines {
    set box [$inst getBBox]
    set want [expr {$index % 2 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want || [$box xMin] != [$first_line xMin]} { set ok 0 }
    if {$previous ne ""} {
        set gap [expr {[$box yMin] - [$previous yMax]}]
        if {$index % 2 && $gap < 10 * $row_height} { set ok 0 }
        if {!($index % 2) && $gap > round($back_to_back_um * $dbu) + $row_height} { set ok 0 }
    }
    set previous $box
    incr index
}
if {[$core xMax] - [$first_line xMax] < round(($stack_end_corridor_um - 1) * $dbu)} { set ok 0 }
verdict delay_lines $ok "[llength $lines] from the south edge, MX below R0 around each band, corridor at the east end"

# Keep-outs: each macro's blockage, and no cell inside it
set missing 0
foreach inst [concat $frame_buffer $plan_table $lines] {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$keep xMin] <= [$box xMin] && [$keep yMin] <= [$box yMin] && [$keep xMax] >= [$box xMax] && [$keep yMax] >= [$box yMax]
            && [$keep xMax] - [$box xMax] >= min(round($halo_um * $dbu), [$core xMax] - [$box xMax])} { set covered 1 }
    }
    if {!$covered} { incr missing }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set keep [$blockage getBBox]
        if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
            incr intruders
            break
        }
    }
}
verdict keep_outs [expr {!$missing && !$intruders}] "$missing macros without a keep-out, $intruders cells inside one"

# Pins by interface and edge, on the signal layers
proc pin_of {name} {
    set bterm [$::block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set output_top [expr {$plan_banks_in_row ? $strip_floor : [$pt yMin] - round($halo_um * $dbu)}]
set output_bottom [[[lindex $lines end] getBBox] yMax]
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_of $name] x y layer
    if {$layer ni $signal_layers} { lappend wrong "$name on $layer"; continue }
    set west [expr {$x <= [$die xMin] + $dbu}]
    set east [expr {$x >= [$die xMax] - $dbu}]
    set south [expr {$y <= [$die yMin] + $dbu}]
    switch -glob $name {
        in_* {
            if {$frame_buffer_site eq "north_west"} {
                set ok [expr {$west && $y < [$fb yMin] && $y > [$fb yMin] - round(200 * $dbu)}]
            } else {
                set ok [expr {$west && $y > [$fb yMax] && $y < $strip_floor}]
            }
        }
        out_* { set ok [expr {$east && $y > $output_bottom && $y < $output_top}] }
        scan_* - test_mode { set ok [expr {$south && $x < [$die xMin] + [$die dx] / 2}] }
        default {
            set reach [expr {round($pin_corner_span_um * $dbu)}]
            set ok [expr {($south && $x < [$die xMin] + $reach) || ($west && $y < [$die yMin] + $reach)}]
        }
    }
    if {!$ok} { lappend wrong "$name at [um $x] [um $y]" }
}
verdict pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "[llength [$block getBTerms]] ports on their edges"}]

# Routing layers: signals on Metal1 to Metal5, supplies on TopMetal1, nothing on TopMetal2
lassign [split $routing_layers -] low high
set ok [expr {[lsearch $signal_layers $low] >= 0 && [lsearch $signal_layers $high] >= 0}]
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] } }
}
set supply_pins [lsort -unique $supply_pins]
verdict routing_layers [expr {$ok && !$top_metal2 && $supply_pins eq $strap_layer}] \
    "signals $routing_layers, supply pins on $supply_pins, $top_metal2 shapes on TopMetal2"

# SRAM supplies: a VDD via from Metal5 inside each macro's VDDARRAY! window
set missed {}
set vdd [$block findNet VDD]
foreach inst [concat $frame_buffer $plan_table $lines] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set low 1e12
    set high -1e12
    foreach mpin [[$master findMTerm VDDARRAY!] getMPins] {
        foreach shape [$mpin getGeometry] {
            set low [expr {min($low, [$shape yMin])}]
            set high [expr {max($high, [$shape yMax])}]
        }
    }
    if {[$inst getOrient] eq "MX"} { lassign [list [expr {[$master getHeight] - $high}] [expr {[$master getHeight] - $low}]] low high }
    set low [expr {[$box yMin] + $low}]
    set high [expr {[$box yMin] + $high}]
    set found 0
    foreach swire [$vdd getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "Metal4"} continue
            if {$y > $low && $y < $high && $x > [$box xMin] && $x < [$box xMax]} { set found 1 }
        }
    }
    if {!$found} { lappend missed [$inst getName] }
}
verdict sram_supply [expr {![llength $missed]}] [expr {[llength $missed] ? "no Metal5 strap on VDDARRAY! of $missed" : "every VDDARRAY! window has a Metal5 strap"}]

# Scan chains: walk each from its scan input to its scan output
proc next_flop {net} {
    set front [list $net]
    for {set depth 0} {$depth < 16} {incr depth} {
        set ahead {}
        foreach wire $front {
            foreach iterm [$wire getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
                if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend ahead [$output getNet] } }
            }
        }
        set front $ahead
    }
    return ""
}
set chain_lengths {}
set in_chains 0
set ok 1
for {set index 0} {$index <= $sample_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while {[set flop [next_flop $net]] ne ""} {
        incr length
        set net [[$flop findITerm Q] getNet]
        if {$length > 100000} { set ok 0; break }
    }
    set reaches 0
    set front [list $net]
    for {set depth 0} {$depth < 8 && !$reaches} {incr depth} {
        set ahead {}
        foreach wire $front {
            foreach bterm [$wire getBTerms] { if {[$bterm getName] eq "scan_out\[$index\]"} { set reaches 1 } }
            foreach iterm [$wire getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend ahead [$output getNet] } }
            }
        }
        set front $ahead
    }
    if {!$reaches} { set ok 0 }
    lappend chain_lengths $length
    incr in_chains $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set sample [lrange $chain_lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$sample] - [tcl::mathfunc::min {*}$sample]}]
verdict scan_chains [expr {$ok && $in_chains == $scan_flops && [llength $chain_lengths] == $sample_chains + 1}] \
    "[llength $chain_lengths] chains hold $in_chains of $scan_flops scan flops, each reaching its scan output"
verdict scan_balance [expr {[tcl::mathfunc::min {*}$sample] > 0 && $spread <= max(2, [tcl::mathfunc::max {*}$sample] / 100)}] \
    "sample chains of [tcl::mathfunc::min {*}$sample] to [tcl::mathfunc::max {*}$sample] flops, ring chain [lindex $chain_lengths end]"

# Fail the run on any miss
if {$failures} {
    puts "check: $failures checks failed on $def"
    exit 1
}
puts "check: every check passed on $def"
