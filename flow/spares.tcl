# Spare cells on the routed block
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source $::env(SPARE_SETTINGS)
set db [ord::get_db]
set reports $build/reports
file mkdir $reports
lassign [split $routing_layers -] bottom_layer top_layer
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }
proc to_dbu {value} { expr {round($value * $::dbu)} }

proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq ""} { error "spares: [$inst getName]/$pin is not connected" }
    return $net
}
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

# Time 2.1 on its own extraction, and collect the cells and nets of every path with little slack, in both modes
# and at both corners
set start_final [file join [file dirname $::env(FLOW_FROM)] final]
foreach scene $::scene_names {
    read_spef -corner $scene $start_final/${design}_[dict get $::scene_corners $scene].spef
}
set critical_cells [dict create]
set critical_nets [dict create]
set critical_ends 0
foreach mode {func shift} {
    set_mode $mode
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -slack_max $spare_slack_floor_ns -group_path_count 1000000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            incr critical_ends
            foreach pin [[$end path] pins] {
                set sta_net [$pin net]
                if {$sta_net ne "NULL" && $sta_net ne ""} { dict set critical_nets [[sta::sta_to_db_net $sta_net] getName] 1 }
                if {[$pin is_top_level_port]} continue
                dict set critical_cells [sta::sta_to_db_inst [$pin instance]] 1
            }
        }
    }
}
set_mode func
puts "spares: $critical_ends path ends under $spare_slack_floor_ns ns, over [dict size $critical_cells] cells and [dict size $critical_nets] nets"
set keepout [to_dbu $spare_keepout_um]
set critical_boxes {}
foreach inst [dict keys $critical_cells] {
    set box [$inst getBBox]
    lappend critical_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
proc near_critical {x y} {
    foreach box $::critical_boxes {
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

# Free sites, from the fill cells, in bins of 10 um
set bin [to_dbu 10.0]
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    lassign [center_of $inst] x y
    set box [$inst getBBox]
    dict incr free [list [expr {$x / $bin}] [expr {$y / $bin}]] [expr {[$box dx] * [$box dy]}]
}
proc free_area {x y half} {
    set total 0
    for {set bx [expr {($x - $half) / $::bin}]} {$bx <= ($x + $half) / $::bin} {incr bx} {
        for {set by [expr {($y - $half) / $::bin}]} {$by <= ($y + $half) / $::bin} {incr by} {
            if {[dict exists $::free [list $bx $by]]} { incr total [dict get $::free [list $bx $by]] }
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
# point of the square with enough free sites and no path with little slack nearby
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
            if {[near_critical $x $y]} continue
            if {[free_area $x $y $half_window] < $need} continue
            set best $point
            break
        }
    }
    if {$best eq ""} { error "spares: no free place for the cluster of square $key" }
    lappend clusters [list [llength $clusters] [region_at {*}$best] {*}$best [llength $points]]
}
puts "spares: [llength $clusters] clusters, one for each $spare_pitch_um um square with $spare_min_registers registers or more"

# Free the rows and open the router's incremental mode. Every cell of 2.1 is locked from here on, through the
# timing ECO, so that only new cells move.
set start_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    dict set start_cells [$inst getName] [$inst getLocation]
}
remove_fillers
foreach inst [$block getInsts] { $inst setPlacementStatus LOCKED }
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.15
}
global_route -start_incremental

# Create the cells of each cluster at its aim, their logic inputs on ties of at most the kit's fan-out
set new_cells {}
set spare_flops {}
set tie_nets {}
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
            if {[is_register $inst]} { lappend spare_flops $inst }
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
            lappend tie_nets $net
            incr count
        }
    }
    foreach inst $members {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    lappend new_cells {*}$members
}
puts "spares: [llength $new_cells] cells created, [llength $spare_flops] of them flip-flops"

# Follow a tree from a reference pin to its root through buffers and inverters, then collect its nets that drive
# that kind of pin on flip-flops at the reference's polarity
proc repeater_of {inst} {
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} { return $kind }
    return ""
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return ""
}
proc tree_leaves {reference pin {every 0}} {
    set net [pin_net $reference $pin]
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set kind [repeater_of [$driver getInst]]
        if {$kind eq ""} break
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        set net [pin_net [$driver getInst] A]
    }
    set leaves {}
    set stack [list $net 0]
    while {[llength $stack]} {
        set stack [lassign $stack net polarity]
        set sinks 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set kind [repeater_of $inst]
            if {$kind ne ""} {
                set output [output_net $inst]
                if {$output ne "" && $output ne "NULL"} { lappend stack $output [expr {$kind eq "inv" ? !$polarity : $polarity}] }
            } elseif {[[$iterm getMTerm] getName] eq $pin && [is_register $inst]} {
                incr sinks
            }
        }
        if {($sinks || $every) && $polarity == $inverted} { lappend leaves $net }
    }
    return $leaves
}

# Hang a flip-flop's pin on the nearest leaf with room under the fan-out limit, off paths with little slack
set touched [dict create]
proc hang {inst pin leaves} {
    set place [center_of $inst]
    set best ""
    foreach net $leaves {
        if {[llength [loads_of $net]] >= $::spare_tie_fanout} continue
        if {[dict exists $::critical_nets [$net getName]]} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set gap [distance $place [center_of [$driver getInst]]]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "spares: no leaf with room for [$inst getName]/$pin" }
    [$inst findITerm $pin] connect $best
    dict set ::touched [$best getName] $best
    return [um $best_gap]
}

# Scan enable from the leaves of the tree that the sample domain's registers use
set reference [sta::sta_to_db_inst [lindex [get_cells $spare_tree_reference] 0]]
set leaves [tree_leaves $reference SCE]
set farthest 0.0
foreach inst $spare_flops {
    set farthest [expr {max($farthest, [hang $inst SCE $leaves])}]
}
puts [format "spares: SCE of %d flip-flops on %d leaves of [$reference getName]'s tree, the farthest driver %.1f um away" \
    [llength $spare_flops] [llength $leaves] $farthest]

# Clock of the spare flip-flops: one buffer for each region, hung on the region's mouth buffer in the stack or on
# the trunk outside it, and leaves of at most the cluster size below it, split by halves of the longer side
proc split_groups {insts size} {
    if {[llength $insts] <= $size} { return [list $insts] }
    set xs [lmap inst $insts { lindex [center_of $inst] 0 }]
    set ys [lmap inst $insts { lindex [center_of $inst] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [center_of $a] $axis] - [lindex [center_of $b] $axis]}
    }} $axis] $insts]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]
}
proc mean_place {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [center_of $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
proc place_at {inst point} {
    lassign $point x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
proc clock_buffer {name input point} {
    set inst [odb::dbInst_create $::block [$::db findMaster $::spare_clock_buffer] $name]
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    place_at $inst $point
    lappend ::new_cells $inst
    lappend ::clock_cells $inst
    return $net
}
proc ungated_mouths {} {
    set mouths {}
    foreach inst [$::block getInsts] {
        if {![string match clock_band_* [$inst getName]]} continue
        set net [pin_net $inst A]
        set gated 0
        while {1} {
            set driver [driver_of $net]
            if {$driver eq ""} break
            set master [[[$driver getInst] getMaster] getName]
            if {[string match sg13g2_slgcp* $master]} { set gated 1; break }
            if {[repeater_of [$driver getInst]] eq ""} break
            set net [pin_net [$driver getInst] A]
        }
        if {!$gated} { lappend mouths $inst }
    }
    return $mouths
}
set clock_cells {}
set reset_groups {}
set spare_heads [dict create]
set mouths [ungated_mouths]
set trunk_net [$block findNet $spare_trunk_net]
if {$trunk_net eq "NULL" || $trunk_net eq ""} { error "spares: no trunk net $spare_trunk_net" }
set flops_by_region [dict create]
foreach inst $spare_flops {
    dict lappend flops_by_region [region_at {*}[center_of $inst]] $inst
}
dict for {region flops} $flops_by_region {
    set mouth ""
    if {$region ni {west north}} {
        foreach candidate $mouths {
            lassign [center_of $candidate] x y
            if {[region_at [expr {$stack_x + 1}] $y] eq $region} { set mouth $candidate }
        }
        if {$mouth eq ""} { error "spares: region $region has no ungated mouth buffer" }
        set source [output_net $mouth]
        set root_place [center_of $mouth]
        lset root_place 1 [expr {[lindex $root_place 1] + [to_dbu 5.0]}]
    } else {
        set source $trunk_net
        set root_place [mean_place $flops]
    }
    set root [clock_buffer spare_clock_$region $source $root_place]
    dict set touched [$source getName] $source
    dict set spare_heads $region [$root getName]
    set groups [split_groups $flops $spare_clock_leaf_size]
    if {[llength $groups] > $spare_clock_leaf_size} { error "spares: region $region needs a third level of its spare clock tree" }
    set leaf_index 0
    foreach group $groups {
        set leaf [clock_buffer spare_clock_${region}_$leaf_index $root [mean_place $group]]
        foreach inst $group { [$inst findITerm CLK] connect $leaf }
        lappend reset_groups spare_reset_${region}_$leaf_index $group
        incr leaf_index
    }
    puts [format "spares: %d flip-flops of region %s on %d leaves below spare_clock_%s, hung on %s" \
        [llength $flops] $region [llength $groups] $region [expr {$mouth eq "" ? [$source getName] : [$mouth getName]}]]
}

# Delay each region's spare clock to the middle of its registers' arrivals, on placement estimates, with buffers
# in series below the region's buffer. Left early, a spare flip-flop misses hold into the chain flop after it by
# up to 0.6 ns at the slow corner, and widens the sample clock's skew.
proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}
proc region_arrivals {spares} {
    set arrivals [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match spare_* [$inst getName]] != $spares} continue
        dict lappend arrivals [region_at {*}[center_of $inst]] [get_property $pin arrival_max_rise]
    }
    set medians [dict create]
    dict for {region values} $arrivals { dict set medians $region [median $values] }
    return $medians
}
estimate_parasitics -placement
set targets [region_arrivals 0]
set delays [dict create]
for {set round 0} {$round <= $spare_clock_max_delays} {incr round} {
    estimate_parasitics -placement
    set spare_arrivals [region_arrivals 1]
    set late_enough 1
    dict for {region head} $spare_heads {
        set want [dict get $targets $region]
        set have [dict get $spare_arrivals $region]
        if {$round == $spare_clock_max_delays || $have >= $want - $spare_clock_tolerance_ns} continue
        set late_enough 0
        set count [expr {[dict exists $delays $region] ? [dict get $delays $region] : 0}]
        set head_net [$block findNet $head]
        set buffer [odb::dbInst_create $block [$db findMaster $spare_clock_delay_buffer] spare_clock_${region}_delay_$count]
        set net [odb::dbNet_create $block spare_clock_${region}_delay_${count}_net]
        $net setSigType CLOCK
        foreach iterm [loads_of $head_net] {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $head_net
        [$buffer findITerm X] connect $net
        place_at $buffer [center_of [[driver_of $head_net] getInst]]
        lappend new_cells $buffer
        lappend clock_cells $buffer
        dict set spare_heads $region [$net getName]
        dict set delays $region [expr {$count + 1}]
    }
    if {$late_enough} break
}
dict for {region head} $spare_heads {
    set spare_median [dict get [region_arrivals 1] $region]
    set count [expr {[dict exists $delays $region] ? [dict get $delays $region] : 0}]
    puts [format "spares: region %s spare clock at %.3f ns with %d delay buffers, its registers' median %.3f ns (slow, estimated)" \
        $region $spare_median $count [dict get $targets $region]]
    if {$spare_median < [dict get $targets $region] - $spare_clock_tolerance_ns} {
        error "spares: the spare clock of region $region stays early after $spare_clock_max_delays delay buffers"
    }
}

# Reset of the spare flip-flops: the reset tree's leaves have little room, so each group of the clock's leaves
# takes a buffer of its own, hung on the nearest net of the sample reset tree with room
set reset_nets [tree_leaves $reference RESET_B 1]
set farthest 0.0
foreach {name group} $reset_groups {
    set buffer [odb::dbInst_create $block [$db findMaster $spare_reset_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach inst $group { [$inst findITerm RESET_B] connect $net }
    place_at $buffer [mean_place $group]
    lappend new_cells $buffer
    lappend clock_cells $buffer
    set farthest [expr {max($farthest, [hang $buffer A $reset_nets])}]
}
puts [format "spares: RESET_B of %d flip-flops behind %d buffers on %d nets of the reset tree, the farthest driver %.1f um away" \
    [llength $spare_flops] [expr {[llength $reset_groups] / 2}] [llength $reset_nets] $farthest]

# Legalize the new cells alone into the free sites, then lock them too
detailed_placement
foreach inst $new_cells { $inst setPlacementStatus LOCKED }
check_placement -verbose
set displaced 0
foreach cluster $clusters {
    lassign $cluster index region x y
    foreach inst [$block getInsts] {
        if {![string match spare_${index}_* [$inst getName]]} continue
        set displaced [expr {max($displaced, [distance [list $x $y] [center_of $inst]])}]
    }
}
puts [format "spares: cells legalized at most %.1f um from their cluster's aim" [um $displaced]]

# Follow a scan chain from its input port to its output port, through the repeaters that repair put on the way
proc passes_on {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^sg13g2_(buf|inv|dlygate)\w*$} [[$inst getMaster] getName]]} { return "" }
    return [output_net $inst]
}
proc reaches_chain {net index depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq "scan_out\[$index\]"} { return 1 } }
    foreach iterm [loads_of $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
        set next [passes_on $iterm]
        if {$depth > 0 && $next ne "" && [reaches_chain $next $index [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}
proc chain_of {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    for {set step 0} {$step < 1000000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} { return $flops }
        }
        set next ""
        foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops [$iterm getInst]
                set next [pin_net [$iterm getInst] Q]
                break
            }
        }
        if {$next eq ""} {
            foreach iterm [loads_of $net] {
                set onward [passes_on $iterm]
                if {$onward ne "" && [reaches_chain $onward $index 8]} { set next $onward; break }
            }
        }
        if {$next eq ""} { error "spares: scan chain $index stops at net [$net getName]" }
        set net $next
    }
    error "spares: scan chain $index does not end"
}

# Stitch each spare flip-flop in ahead of a chain flop of the sample domain. A link qualifies when its net carries
# no path with little slack, and when a register drives it, only with setup slack in 2.1 for the wire that the
# spare adds. The chains run in strips from west to east, and the stack's column holds more clusters than its three
# chains can take within the floorplan check's balance, so the spares are taken from east to west, each to the
# nearest link of a chain under a common ceiling, and then the shortest chains take the spares that cost them
# least extra wire until every chain is within the allowed spread.
set totals [dict create]
set links {}
for {set index 0} {$index <= $sample_chains} {incr index} {
    set flops [chain_of $index]
    dict set totals $index [llength $flops]
    if {$index == $sample_chains} continue
    foreach inst [lrange $flops 1 end] {
        set net [pin_net $inst SCD]
        if {[dict exists $critical_nets [$net getName]] || [llength [$net getBTerms]]} continue
        set driver [driver_of $net]
        set slack ""
        if {$driver ne "" && [is_register [$driver getInst]]} {
            set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
        }
        lappend links [list $index $inst [center_of $inst] $slack]
    }
}
set sample_total [llength $spare_flops]
for {set index 0} {$index < $sample_chains} {incr index} { incr sample_total [dict get $totals $index] }
set ceiling [expr {($sample_total + $sample_chains - 1) / $sample_chains + $spare_chain_spread / 2}]
set floor [expr {$ceiling - $spare_chain_spread}]
proc link_gap {spare link} {
    lassign $link index inst point slack
    set gap [distance [center_of $spare] $point]
    if {[um $gap] > $::spare_link_reach_um} { return "" }
    if {$slack ne "" && $slack < $::spare_link_slack_ns + $::spare_link_ns_per_mm * [um $gap] / 1000.0} { return "" }
    return $gap
}
set used [dict create]
set plan [dict create]
foreach spare [lsort -decreasing -command {apply {{a b} {
    expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]}
}}} $spare_flops] {
    set best ""
    foreach link $links {
        lassign $link index inst
        if {[dict get $totals $index] >= $ceiling || [dict exists $used [$inst getName]]} continue
        set gap [link_gap $spare $link]
        if {$gap eq ""} continue
        if {$best eq "" || $gap < $best_gap} {
            set best $link
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "spares: no chain link with room for [$spare getName]" }
    dict set plan $spare [list $best $best_gap]
    dict set used [[lindex $best 1] getName] 1
    dict incr totals [lindex $best 0]
}
while {1} {
    set short ""
    for {set index 0} {$index < $sample_chains} {incr index} {
        if {[dict get $totals $index] < $floor && ($short eq "" || [dict get $totals $index] < [dict get $totals $short])} {
            set short $index
        }
    }
    if {$short eq ""} break
    set best ""
    dict for {spare entry} $plan {
        lassign $entry link gap
        if {[dict get $totals [lindex $link 0]] <= $floor} continue
        foreach candidate $links {
            lassign $candidate index inst
            if {$index != $short || [dict exists $used [$inst getName]]} continue
            set new_gap [link_gap $spare $candidate]
            if {$new_gap eq ""} continue
            if {$best eq "" || $new_gap - $gap < $best_cost} {
                set best [list $spare $candidate $new_gap]
                set best_cost [expr {$new_gap - $gap}]
            }
        }
    }
    if {$best eq ""} { error "spares: scan chain $short stays under $floor flops" }
    lassign $best spare candidate new_gap
    lassign [dict get $plan $spare] old
    dict unset used [[lindex $old 1] getName]
    dict incr totals [lindex $old 0] -1
    dict set plan $spare [list $candidate $new_gap]
    dict set used [[lindex $candidate 1] getName] 1
    dict incr totals $short
}
set gaps {}
set functional 0
dict for {spare entry} $plan {
    lassign $entry link gap
    lassign $link index inst point slack
    set link_net [pin_net $inst SCD]
    set spare_net [odb::dbNet_create $block [$spare getName]_scan]
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $spare_net
    [$spare findITerm SCD] connect $link_net
    [$spare findITerm Q] connect $spare_net
    dict set touched [$link_net getName] $link_net
    lappend gaps [um $gap]
    if {$slack ne ""} { incr functional }
}
set sample_lengths [lmap index [lsort -integer [dict keys $totals]] {
    if {$index == $sample_chains} continue
    dict get $totals $index
}]
set gaps [lsort -real $gaps]
puts [format "spares: flip-flops stitched into the sample chains, %s flops each, links %.1f um away at the median and %.1f um at most, %d on a register's output" \
    [join $sample_lengths /] [lindex $gaps [expr {[llength $gaps] / 2}]] [lindex $gaps end] $functional]

# Write the chain list with the new lengths
set report [open $build/scan_chains.txt w]
for {set index 0} {$index <= $sample_chains} {incr index} {
    set count [llength [chain_of $index]]
    set want [dict get $totals $index]
    if {$count != $want} { error "spares: scan chain $index has $count flops, not $want" }
    set line [format "scan: chain %d on %-8s %5d flops" $index [expr {$index < $sample_chains ? "clk" : "ring_clk"}] $count]
    puts $line
    puts $report $line
}
close $report

# Keep repair off the spares
set_dont_touch [get_cells spare_*]

# Take the old wires off every net whose pins changed, and route them and the new nets
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire; incr rerouted }
}
puts "spares: $rerouted routed nets of 2.1 to route again"
file delete -force $reports/11_spares_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/11_spares_congestion.rpt
set overflow [report_overflow $reports/11_spares_congestion.rpt]
puts "route: global route overflow $overflow"
if {$overflow} { error "route: global route overflows by $overflow tracks, see $reports/11_spares_congestion.rpt" }
file delete -force $reports/11_spares_drc.rpt
detailed_route -output_drc $reports/11_spares_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
set markers 0
if {[file exists $reports/11_spares_drc.rpt]} {
    set channel [open $reports/11_spares_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers markers left by the router"
if {$markers} { error "route: the spare route left $markers markers, see $reports/11_spares_drc.rpt" }

# Fill the rows again and check the supplies and antennas
filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/11_spares_antenna.txt]
puts "antenna: $antennas nets break the antenna rules"
if {$antennas} { error "antenna: $antennas nets break the antenna rules after the spare route" }
check_supplies

# Nothing of 2.1 may have moved
set moved_cells 0
dict for {name location} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { error "spares: 2.1 cell $name is gone" }
    if {[$inst getLocation] ne $location} { incr moved_cells }
}
puts "spares: $moved_cells cells of 2.1 moved"
if {$moved_cells} { error "spares: $moved_cells cells of 2.1 moved" }

# Clusters, their cells and the reach from every register to the nearest cluster
set centres {}
set channel [open $reports/11_spares_cells.txt w]
puts $channel "cell master cluster region x_um y_um"
set kinds [dict create]
set by_region [dict create]
foreach cluster $clusters {
    lassign $cluster index region
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp "^spare_${index}_" [$inst getName]]} { lappend members $inst }
    }
    lappend centres [mean_place $members]
    dict incr by_region $region
    foreach inst $members {
        lassign [center_of $inst] x y
        set master [[$inst getMaster] getName]
        dict incr kinds "$region $master"
        puts $channel [format "%s %s %d %s %.2f %.2f" [$inst getName] $master $index $region [um $x] [um $y]]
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
set channel [open $reports/11_spares_regions.txt w]
puts $channel "region logic_cells clusters [lmap {master count} $spare_mix { regsub {^sg13g2_} $master {} }] tiehi tielo"
foreach region $region_names {
    set row [list $region [expr {[dict exists $region_cells $region] ? [dict get $region_cells $region] : 0}] \
        [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}]]
    foreach master [concat [dict keys $spare_mix] sg13g2_tiehi sg13g2_tielo] {
        lappend row [expr {[dict exists $kinds "$region $master"] ? [dict get $kinds "$region $master"] : 0}]
    }
    puts $channel $row
    puts "spares: region $row"
}
close $channel
puts [format "spares: every register within %.1f um of a cluster's centre" [um $reach]]

# Starting utilization with the spares and their ties, for the floorplan check
set spare_area 0
set spare_count 0
foreach inst $new_cells {
    if {[lsearch -exact $clock_cells $inst] >= 0} continue
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + [$box dx] * double([$box dy])}]
    incr spare_count
}
set figures [dict create]
set channel [open [file join [file dirname $::env(FLOW_FROM)] floorplan.txt]]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set figures {*}$line }
}
close $channel
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
dict set figures cells [expr {[dict get $figures cells] + $spare_count}]
dict set figures cell_area_um2 [format %.0f [expr {[dict get $figures cell_area_um2] + $spare_area / $dbu / $dbu}]]
dict set figures utilization_pct [format %.2f [expr {100 * ([dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]) / $core_area}]]
set channel [open $build/floorplan.txt w]
dict for {name value} $figures { puts $channel "$name $value" }
close $channel
puts [format "spares: %d spare cells and ties, %.0f um2, starting utilization %s%% with them, %d clock buffers" \
    $spare_count [expr {$spare_area / $dbu / $dbu}] [dict get $figures utilization_pct] [llength $clock_cells]]

save_stage 11_spares
