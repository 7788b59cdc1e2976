# Clock tree
source [file join [file dirname [info script]] open.tcl]
set db [ord::get_db]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

# Clock wires priced on the layers that the settings name, else on the platform's clock values
if {[llength $clock_wire_layers]} {
    set_wire_rc -clock -layers $clock_wire_layers
    puts "clock: clock wires estimated on $clock_wire_layers"
}

# Sinks of a net, without its driver
proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# Clock port and its pin on the south edge
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$core yMin]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Trunk buffers along the way from the pin to the middle of the core, an even step apart
set length [expr {abs($middle_x - $pin_x) + abs($middle_y - $pin_y)}]
set stages [expr {max(2, int(ceil([um $length] / $clock_trunk_step_um)))}]
set sinks [loads_of $root_net]
set net $root_net
for {set index 1} {$index <= $stages} {incr index} {
    set share [expr {double($index) / $stages}]
    set x [expr {round($pin_x + $share * ($middle_x - $pin_x))}]
    set y [expr {round($pin_y + $share * ($middle_y - $pin_y))}]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_trunk_buffer] clock_trunk_buffer_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: trunk buffer %d at %.1f %.1f" $index [um $x] [um $y]]
}
set tap_net $net

# Hang every sink of the port on the tap, the SRAM clock pins among the registers
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
puts "clock: [llength $sinks] sinks moved to the tap [$tap_net getName] in the middle of the core"
global_connect
detailed_placement

# Keep the trunk as placed through the tree and the repairs
set trunk_cells {}
for {set index 1} {$index <= $stages} {incr index} {
    set buffer [$block findInst clock_trunk_buffer_$index]
    $buffer setPlacementStatus FIRM
    lappend trunk_cells $buffer
}
set_dont_touch [get_cells clock_trunk_buffer_*]
for {set index 1} {$index < $stages} {incr index} {
    set_dont_touch [get_nets clock_trunk_$index]
}

# Trees below each clock gate first, so that the tree below the tap sees their insertion delay and balances the
# gated registers against the free ones and the SRAMs
set gated_nets {}
foreach iterm [loads_of $tap_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}
puts "clock: trees below [llength $gated_nets] clock gates"

# Ring clock gates get their trees with the ring clock's, below
set ring_gated_nets {}
foreach iterm [loads_of [[$block findBTerm ring_clk] getNet]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend ring_gated_nets [$gated getName] }
}
if {[llength $ring_gated_nets]} { puts "clock: trees below [llength $ring_gated_nets] ring clock gates" }

# Regions of the delay-line stack that a tree wire can enter only from its ends: each tap band, the output
# region above the stack and, with two plan-table banks, the strip between the banks. Each region is its low and
# high edge and the place of the buffer at its west mouth.
proc stack_regions {} {
    set lines {}
    set banks {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[string match g_line* [$inst getName]]} { lappend lines [$inst getBBox] }
        if {[string match u_plan_table.* [$inst getName]]} { lappend banks [$inst getBBox] }
    }
    set by_height {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}}
    set lines [lsort -command $by_height $lines]
    set banks [lsort -command $by_height $banks]
    set stack_x [expr {[[lindex $lines 0] xMin] - [um_dbu $::halo_um]}]
    set mouth_x [expr {$stack_x - [um_dbu 5.0] - [[$::db findMaster $::clock_band_buffer] getWidth]}]
    set regions {}
    for {set index 0} {$index + 1 < [llength $lines]} {incr index} {
        set low [[lindex $lines $index] yMax]
        set high [[lindex $lines [expr {$index + 1}]] yMin]
        if {$high - $low > 10 * [um_dbu $::halo_um]} { lappend regions [list $low $high $mouth_x [expr {($low + $high) / 2}]] }
    }
    set top [[lindex $lines end] yMax]
    set lowest_bank [lindex $banks 0]
    lappend regions [list $top [$lowest_bank yMin] $mouth_x [expr {$top + [um_dbu 20.0]}]]
    if {[llength $banks] == 2 && !$::plan_banks_in_row} {
        set low [$lowest_bank yMax]
        set high [[lindex $banks 1] yMin]
        set strip_x [expr {[$lowest_bank xMin] - [um_dbu $::halo_um] - [um_dbu 5.0] - [[$::db findMaster $::clock_band_buffer] getWidth]}]
        lappend regions [list $low $high $strip_x [expr {($low + $high) / 2}]]
    }
    return [list $stack_x $regions]
}
proc um_dbu {value} { expr {round($value * $::dbu)} }

# Region of a load, -1 outside the stack
proc region_of {iterm stack_x regions} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $stack_x} { return -1 }
    set index 0
    foreach region $regions {
        if {$y >= [lindex $region 0] && $y <= [lindex $region 1]} { return $index }
        incr index
    }

    # A delay line's clock pin lies on its pin edge, just inside the macro, so it belongs to the band that its
    # pins face, beside its captures
    if {$::clock_band_macro_pins && [[[$iterm getInst] getMaster] isBlock]} {
        set reach [um_dbu $::pin_halo_um]
        set index 0
        foreach region $regions {
            if {$y >= [lindex $region 0] - $reach && $y <= [lindex $region 1] + $reach} { return $index }
            incr index
        }
    }
    return -1
}

# Move a net's loads in each stack region to a buffer at the region's west mouth, unless every load lies in one
# region, and return the new nets
proc split_by_region {net stack_x regions} {
    set groups [dict create]
    foreach iterm [loads_of $net] {
        dict lappend groups [region_of $iterm $stack_x $regions] $iterm
    }
    if {[dict size $groups] < 2} { return {} }

    # Split a region's loads from west to east among as many mouth buffers as keep each one's tree within the
    # kit's fanout limit at its root, where the settings give a bound
    set parts {}
    dict for {index iterms} $groups {
        set count [llength $iterms]
        if {$index < 0 || !$::clock_band_max_loads || $count <= $::clock_band_max_loads} {
            lappend parts $index $iterms
            continue
        }
        set pieces [expr {($count + $::clock_band_max_loads - 1) / $::clock_band_max_loads}]
        set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $iterms]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            lappend parts $index [lrange $sorted [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]
        }
    }
    set new_nets {}
    foreach {index iterms} $parts {
        if {$index < 0} continue
        lassign [lindex $regions $index] low high x y
        set name clock_band_[llength $::band_buffers]
        set buffer [odb::dbInst_create $::block [$::db findMaster $::clock_band_buffer] $name]
        [$buffer findITerm A] connect $net
        set band_net [odb::dbNet_create $::block ${name}_net]
        $band_net setSigType CLOCK
        [$buffer findITerm X] connect $band_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $band_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend ::band_buffers $buffer
        lappend new_nets [$band_net getName]
        puts [format "clock: %s at %.1f %.1f takes %d loads of %s in region %d" $name [um $x] [um $y] \
            [llength $iterms] [$net getName] $index]
    }
    return $new_nets
}

# Build the trees from the leaves up, so that each parent sees the insertion delay below it
set band_buffers {}
if {$clock_band_buffers} {
    lassign [stack_regions] stack_x regions
    set gated_band_nets {}
    foreach name $gated_nets {
        lappend gated_band_nets {*}[split_by_region [$block findNet $name] $stack_x $regions]
    }
    set tap_band_nets [split_by_region $tap_net $stack_x $regions]
    detailed_placement
    foreach buffer $band_buffers { $buffer setPlacementStatus FIRM }
    set_dont_touch [get_cells clock_band_*]
    puts "clock: [llength $band_buffers] buffers at the mouths of the stack's regions"
    if {[llength $gated_band_nets]} {
        build_clock_tree $gated_band_nets $clock_cluster_size $clock_max_skew_ns $clock_tree_options
    }
    build_clock_tree $gated_nets $clock_cluster_size $clock_max_skew_ns $clock_tree_options
    if {[llength $tap_band_nets]} {
        build_clock_tree $tap_band_nets $clock_cluster_size $clock_max_skew_ns $clock_tree_options
    }
} else {
    build_clock_tree $gated_nets $clock_cluster_size $clock_max_skew_ns $clock_tree_options
}

# Then the tree below the tap and the ring clock's tree; the kit's fanout limit of 8 binds the leaves as well
if {[llength $ring_gated_nets]} {
    build_clock_tree $ring_gated_nets $clock_cluster_size $clock_max_skew_ns $clock_tree_options
}
build_clock_tree [list [$tap_net getName] [[[$block findBTerm ring_clk] getNet] getName]] $clock_cluster_size \
    $clock_max_skew_ns $clock_tree_options

detailed_placement

# Size every tree buffer down to the smallest of its kind whose slew at its loads stays within the aim, leaves
# first, so that each parent sees its loads' final input capacitance. The tree builder drives eight register clock
# pins with a buf_16 or an inv_16, about four times the drive that their slew needs.
proc clock_buffer_depth {inst} {
    set depth 0
    while {$depth < 64} {
        set net [[$inst findITerm [expr {[[$inst getMaster] findMTerm A] ne "NULL" ? "A" : "CLK"}]] getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set inst $driver
        incr depth
    }
    return $depth
}
proc size_clock_buffers {slew_aim_ns leaves_only} {
    set ::clock_tree_built 1
    read_modes
    estimate_parasitics -placement
    set buffers {}
    foreach inst [$::block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size]} continue
        if {[string match clock_trunk_buffer_* [$inst getName]]} continue
        set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {$leaves_only} {
            set leaf 1
            foreach iterm [loads_of $net] {
                if {[[[$iterm getInst] getMaster] getType] ne "BLOCK" && ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
            }
            if {!$leaf} continue
        }
        lappend buffers [list [clock_buffer_depth $inst] $inst $kind $size]
    }
    set changed 0
    foreach entry [lsort -integer -decreasing -index 0 $buffers] {
        lassign $entry depth inst kind size
        if {$size ni {2 4 8 16}} continue
        set name [$inst getName]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        set pins {}
        foreach iterm [loads_of $net] {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        foreach smaller {2 4 8 16} {
            if {$smaller > $size} break
            replace_cell $name sg13g2_${kind}_$smaller
            set slew 0.0
            foreach pin $pins { set slew [expr {max($slew, [get_property $pin slew_max])}] }
            if {$slew <= $slew_aim_ns} break
        }
        if {$slew > $slew_aim_ns} { replace_cell $name sg13g2_${kind}_$size }
        if {[[$inst getMaster] getName] ne "sg13g2_${kind}_$size"} { incr changed }
        $inst setDoNotTouch $kept
    }
    puts "clock: $changed of [llength $buffers] [expr {$leaves_only ? "leaf" : "tree"}] buffers sized down to a slew of $slew_aim_ns ns at their loads"
}
if {$clock_buffer_sizing} {
    size_clock_buffers $clock_buffer_slew_ns $clock_buffer_leaves_only
    detailed_placement
}

# Time with the built tree, then repair setup and hold
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
repair_design
repair_timing -setup

# Hold into the SRAMs needs margin that placement estimates do not show.
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose
foreach buffer [concat $trunk_cells $band_buffers] { $buffer setPlacementStatus PLACED }

# Stop on a gap in the constraints, a macro off its grid or an open supply pin
global_connect
check_constrained $build/9_clock_tree.check_setup.txt
check_macros
check_supplies

# Figures
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_latency > $reports/9_clock_latency.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/9_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/9_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.txt
report_timing_figures 9_clock_tree

save_stage 9_clock_tree
write_verilog $build/9_clock_tree.v
