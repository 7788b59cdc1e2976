# Spare cells on the globally placed block
source [file join [file dirname [info script]] open.tcl]
source $::env(SPARE_SETTINGS)
set db [ord::get_db]
set reports $build/reports
file mkdir $reports
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }
proc to_dbu {value} { expr {round($value * $::dbu)} }

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc is_register {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }
proc is_physical {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]}
}

# Collect the cells of every setup path with little slack, in both modes, on placement estimates. Hold is left
# out because the clocks are still ideal and hold repair comes after the tree.
estimate_parasitics -placement
set critical_cells [dict create]
set critical_ends 0
foreach mode {func shift} {
    set_mode $mode
    foreach end [find_timing_paths -path_delay max -slack_max $spare_slack_floor_ns -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        incr critical_ends
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port]} continue
            dict set critical_cells [sta::sta_to_db_inst [$pin instance]] 1
        }
    }
}
set_mode func
puts "spares: $critical_ends setup path ends under $spare_slack_floor_ns ns, over [dict size $critical_cells] cells"
set keepout [to_dbu $spare_keepout_um]
set critical_boxes {}
foreach inst [dict keys $critical_cells] {
    set box [$inst getBBox]
    lappend critical_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
proc inside {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Regions: west of the stack, each tap band and the output region in the stack's column, and the north row
# under the two north SRAMs
set lines {}
set north_low [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match g_line* [$inst getName]]} {
        lappend lines [$inst getBBox]
    } else {
        set north_low [expr {min($north_low, [[$inst getBBox] yMin])}]
    }
}
set lines [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $lines]
set stack_x [expr {[[lindex $lines 0] xMin] - [to_dbu $halo_um]}]
set north_y [expr {$north_low - [to_dbu [expr {$spare_pitch_um / 2}]]}]
set region_tops {}
for {set index 0} {$index + 1 < [llength $lines]} {incr index} {
    set low [[lindex $lines $index] yMax]
    set high [[lindex $lines [expr {$index + 1}]] yMin]
    if {$high - $low > 10 * [to_dbu $halo_um]} {
        lappend region_tops [list band_[llength $region_tops] [expr {$high + [to_dbu $halo_um]}]]
    }
}
lappend region_tops [list output $north_y]
proc region_at {x y} {
    if {$y >= $::north_y} { return north }
    if {$x < $::stack_x} { return west }
    foreach pair $::region_tops {
        if {$y < [lindex $pair 1]} { return [lindex $pair 0] }
    }
    return output
}
set region_names [concat west [lmap pair $region_tops { lindex $pair 0 }] north]

# Logic and registers of each square of the grid, and of each region
set pitch [to_dbu $spare_pitch_um]
set squares [dict create]
set region_cells [dict create]
set registers {}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    lassign [center_of $inst] x y
    dict incr region_cells [region_at $x $y]
    if {![is_register $inst]} continue
    lappend registers [list $x $y]
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend squares $key [list $x $y]
}
puts "spares: [llength $registers] registers in [dict size $squares] squares of $spare_pitch_um um"

# Room in bins of 10 um: the core's area outside macros and placement blockages, less the cells placed there
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    expr {max(0, min($x1, $bx1) - max($x0, $bx0)) * double(max(0, min($y1, $by1) - max($y0, $by0)))}
}
set bin [to_dbu 10.0]
set used [dict create]
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    lassign [center_of $inst] x y
    set box [$inst getBBox]
    dict incr used [list [expr {$x / $bin}] [expr {$y / $bin}]] [expr {[$box dx] * [$box dy]}]
}
set room [dict create]
proc bin_room {bx by} {
    global bin core blocked room used
    set key [list $bx $by]
    if {![dict exists $room $key]} {
        set x0 [expr {max($bx * $bin, [$core xMin])}]
        set y0 [expr {max($by * $bin, [$core yMin])}]
        set x1 [expr {min(($bx + 1) * $bin, [$core xMax])}]
        set y1 [expr {min(($by + 1) * $bin, [$core yMax])}]
        set area [expr {max(0, $x1 - $x0) * double(max(0, $y1 - $y0))}]
        foreach box $blocked { set area [expr {$area - [overlap $box $x0 $y0 $x1 $y1]}] }
        if {[dict exists $used $key]} { set area [expr {$area - [dict get $used $key]}] }
        dict set room $key [expr {max(0.0, $area)}]
    }
    dict get $room $key
}
proc free_area {x y half} {
    set total 0.0
    for {set bx [expr {($x - $half) / $::bin}]} {$bx <= ($x + $half) / $::bin} {incr bx} {
        for {set by [expr {($y - $half) / $::bin}]} {$by <= ($y + $half) / $::bin} {incr by} {
            set total [expr {$total + [bin_room $bx $by]}]
        }
    }
    return $total
}

# Area of one cluster, its ties included
set tied_pins {high 0 low 0}
set cluster_area 0
foreach {master count} $spare_mix {
    set mterm_inputs 0
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getName] in {CLK RESET_B SCE SCD}} continue
        incr mterm_inputs
    }
    dict incr tied_pins [expr {$master in $spare_tied_high ? "high" : "low"}] [expr {$count * $mterm_inputs}]
    set size [$db findMaster $master]
    set cluster_area [expr {$cluster_area + $count * [$size getWidth] * [$size getHeight]}]
}
set tie_count 0
foreach {value pins} $tied_pins {
    set ties [expr {($pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set tie_master [$db findMaster [expr {$value eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set cluster_area [expr {$cluster_area + $ties * [$tie_master getWidth] * [$tie_master getHeight]}]
    incr tie_count $ties
}
puts [format "spares: a cluster holds %d cells and %d ties, %.1f um2" \
    [tcl::mathfunc::round [tcl::mathop::+ {*}[dict values $spare_mix]]] $tie_count [expr {$cluster_area / double($dbu * $dbu)}]]

# Aim each cluster at its square's centre, pulled inside the extent of the square's registers, then at the nearest
# point of the square outside the keep-outs with room for the cluster and no path with little slack nearby
set half_window [to_dbu [expr {$spare_window_um / 2}]]
set need [expr {$spare_free_factor * $cluster_area}]
set step [to_dbu 5.0]
set clusters {}
foreach key [lsort -dictionary [dict keys $squares]] {
    set points [dict get $squares $key]
    if {[llength $points] < $spare_min_registers} continue
    lassign $key column row
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set aim_x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set aim_y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
    set aim_x [expr {min(max($aim_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set aim_y [expr {min(max($aim_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set best ""
    for {set ring 0} {$ring <= $pitch / 2 / $step && $best eq ""} {incr ring} {
        set candidates {}
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                lappend candidates [list [expr {$aim_x + $dx * $step}] [expr {$aim_y + $dy * $step}]]
            }
        }
        foreach point [lsort -command [list apply {{x y a b} {
            expr {[distance $a [list $x $y]] - [distance $b [list $x $y]]}
        }} $aim_x $aim_y] $candidates] {
            lassign $point x y
            if {$x < [$core xMin] + $step || $x > [$core xMax] - $step || $y < [$core yMin] + $step || $y > [$core yMax] - $step} continue
            if {[inside $blocked $x $y] || [inside $critical_boxes $x $y]} continue
            if {[free_area $x $y $half_window] < $need} continue
            set best $point
            break
        }
    }
    if {$best eq ""} { error "spares: no free place for the cluster of square $key" }
    lappend clusters [list [llength $clusters] [region_at {*}$best] {*}$best [llength $points]]
}
puts "spares: [llength $clusters] clusters, one for each $spare_pitch_um um square with $spare_min_registers registers or more"

# Find the sample reset: the output of the synchronizer's bypass multiplexer, which the test mode port selects
set test_mode [[$block findBTerm test_mode] getNet]
set reset_net ""
foreach inst [$block getInsts] {
    if {![string match u_reset_sample.stable* [$inst getName]] || ![is_register $inst]} continue
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        set bypass [$load getInst]
        if {$bypass eq $inst} continue
        set selected 0
        foreach iterm [$bypass getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getNet] eq $test_mode} { set selected 1 }
        }
        if {!$selected} continue
        foreach iterm [$bypass getITerms] {
            if {[$iterm isOutputSignal]} { set reset_net [$iterm getNet] }
        }
    }
}
if {$reset_net eq "" || $reset_net eq "NULL"} { error "spares: no output net of the sample reset synchronizer" }

# Check that the unit registers take that reset, through buffers and pairs of inverters
set reached 0
set stack [list $reset_net 0]
while {[llength $stack]} {
    set stack [lassign $stack net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
            set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$output ne "NULL"} { lappend stack $output [expr {$kind eq "inv" ? !$inverted : $inverted}] }
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B" && [is_register $inst] && !$inverted} {
            incr reached
        }
    }
}
if {!$reached} { error "spares: no register takes its reset from [$reset_net getName]" }
puts "spares: sample reset on net [$reset_net getName], the reset of $reached registers"

# Create the cells of each cluster at its place, their logic inputs on ties of at most the kit's fan-out, and the
# flip-flops on the sample clock and reset. SCD and SCE stay open for the scan stitch.
set clock_net [[$block findBTerm clk] getNet]
set new_cells {}
set logic_spares {}
set spare_flops {}
foreach cluster $clusters {
    lassign $cluster index region x y
    set members {}
    set tie_loads {high {} low {}}
    foreach {master count} $spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set kind [regsub {^sg13g2_} $master {}]
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_${kind}_$copy]
            lappend members $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
                if {[$mterm getName] in {CLK RESET_B SCE SCD}} continue
                dict lappend tie_loads [expr {$master in $spare_tied_high ? "high" : "low"}] $iterm
            }
            if {[is_register $inst]} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm RESET_B] connect $reset_net
                lappend spare_flops $inst
            } else {
                lappend logic_spares $inst
            }
        }
    }
    foreach {value iterms} $tie_loads {
        set count 0
        for {set first 0} {$first < [llength $iterms]} {incr first $spare_tie_fanout} {
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tie[expr {$value eq "high" ? "hi" : "lo"}]] \
                spare_${index}_tie${value}_$count]
            set net [odb::dbNet_create $block spare_${index}_tie${value}_${count}_net]
            [$tie findITerm [expr {$value eq "high" ? "L_HI" : "L_LO"}]] connect $net
            foreach iterm [lrange $iterms $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
            lappend members $tie
            lappend logic_spares $tie
            incr count
        }
    }
    foreach inst $members {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    lappend new_cells {*}$members
}
global_connect
puts "spares: [llength $new_cells] cells created, [llength $spare_flops] of them flip-flops on [$clock_net getName] and [$reset_net getName]"

# Keep repair off the logic spares and their ties. The flip-flops stay free, because the tree builder stops on a
# clock sink that is marked dont_touch.
set_dont_touch [get_cells [lmap inst $logic_spares { $inst getName }]]

# Clusters, their cells and the reach from every register to the nearest cluster
set centres {}
set channel [open $reports/6_spares_cells.txt w]
puts $channel "cluster region kind cell x_um y_um"
set kinds [dict create]
set by_region [dict create]
foreach cluster $clusters {
    lassign $cluster index region x y
    lappend centres [list $x $y]
    dict incr by_region $region
    foreach inst $new_cells {
        if {![string match spare_${index}_* [$inst getName]]} continue
        lassign [center_of $inst] cell_x cell_y
        set kind [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
        dict incr kinds "$region $kind"
        puts $channel [format "%d %s %s %s %.2f %.2f" $index $region $kind [$inst getName] [um $cell_x] [um $cell_y]]
    }
}
close $channel
set reach 0
foreach point $registers {
    set nearest ""
    foreach centre $centres {
        set gap [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    }
    set reach [expr {max($reach, $nearest)}]
}
set kind_names [concat [lmap {master count} $spare_mix { regsub {^sg13g2_} $master {} }] tiehi tielo]
set channel [open $reports/6_spares_regions.txt w]
puts $channel "region logic_cells clusters $kind_names"
foreach region $region_names {
    set row [list $region [expr {[dict exists $region_cells $region] ? [dict get $region_cells $region] : 0}] \
        [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}]]
    foreach kind $kind_names {
        lappend row [expr {[dict exists $kinds "$region $kind"] ? [dict get $kinds "$region $kind"] : 0}]
    }
    puts $channel $row
    puts "spares: region $row"
}
close $channel
puts [format "spares: every register within %.1f um of a cluster's centre" [um $reach]]

# Starting utilization with the spares and their ties, for the floorplan check. The floorplan's own cell figures
# stay as they are and the spares are kept apart, so that running this stage again does not count them twice.
set spare_area 0.0
foreach inst $new_cells {
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set figures [dict create]
set channel [open $build/floorplan.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set figures {*}$line }
}
close $channel
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
dict set figures spare_cells [llength $new_cells]
dict set figures spare_area_um2 [format %.0f $spare_area]
dict set figures utilization_pct [format %.2f [expr {100 * ([dict get $figures cell_area_um2] + $spare_area \
    + [dict get $figures macro_area_um2]) / $core_area}]]
set channel [open $build/floorplan.txt w]
dict for {name value} $figures { puts $channel "$name $value" }
close $channel
puts [format "spares: %d spare cells and ties, %.0f um2, starting utilization %s%% with them" \
    [llength $new_cells] $spare_area [dict get $figures utilization_pct]]

check_supplies
save_stage 6_spares
