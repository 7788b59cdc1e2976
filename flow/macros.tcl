# Macro placement
source [file join [file dirname [info script]] open.tcl]

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
proc um {value} { expr {round($value * $::dbu)} }

# Find the macros by master and name
proc macros_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}
set frame_buffer [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist *u_frame_buffer*]
set plan_table [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist *u_plan_table*]
set plan_banks [llength $plan_table]
if {$plan_banks == 2} {
    set plan_high [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist *u_plan_table*u_bank1*]
    set plan_low [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist *u_plan_table*u_bank0*]
    if {[llength $plan_high] != 1 || [llength $plan_low] != 1} { error "macros: plan banks not found as u_bank0 and u_bank1" }
    set plan_table [list $plan_low $plan_high]
}
set lines {}
foreach inst [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist *u_delay_line*] {
    regexp {g_line\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend lines [list $index $inst]
}
set lines [lmap pair [lsort -integer -index 0 $lines] { lindex $pair 1 }]
if {[llength $frame_buffer] != 1 || $plan_banks ni {1 2} || [llength $lines] < 4} {
    error "macros: expected one frame buffer, one or two plan-table banks and TAPS+1 delay lines"
}

# Snap to the rows and sites, down or up
proc snap_x {x {up 0}} {
    set steps [expr {double($x - $::core_x0) / $::site_width}]
    set steps [expr {$up ? ceil($steps) : floor($steps)}]
    expr {$::core_x0 + int($steps) * $::site_width}
}
proc snap_y {y {up 0}} {
    set steps [expr {double($y - $::core_y0) / $::row_height}]
    set steps [expr {$up ? ceil($steps) : floor($steps)}]
    expr {$::core_y0 + int($steps) * $::row_height}
}

# Place one macro by its lower-left corner and fix it
proc put {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "macros: %-48s %s at %.2f %.2f" [$inst getName] $orient [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
proc width_of {inst} { [$inst getMaster] getWidth }
proc height_of {inst} { [$inst getMaster] getHeight }

# Frame buffer in the north-west corner, pins facing south, unless it goes to the west region below the plan row
set fb_x $core_x0
set fb_y [snap_y [expr {$core_y1 - [height_of $frame_buffer]}]]
if {$frame_buffer_site eq "north_west"} {
    put $frame_buffer $fb_x $fb_y R0
} elseif {$frame_buffer_site ni {west_flat west_column} || !$plan_banks_in_row} {
    error "macros: frame buffer site $frame_buffer_site needs the plan banks in the north row"
}

# Plan table in the north row, or at the top of the delay-line column where the core is narrow
set core_width_um [expr {double($core_x1 - $core_x0) / $dbu}]
set stack_x [snap_x [expr {$core_x1 - [um $stack_end_corridor_um] - [width_of [lindex $lines 0]]}]]
set plan_top [lindex $plan_table 0]
if {$plan_banks_in_row} {
    set plan_x [snap_x [expr {$core_x1 - [um $plan_east_corridor_um] - [width_of $plan_top]}]]
    set plan_y [snap_y [expr {$core_y1 - [height_of $plan_top]}]]
    set plan_place north_row
} elseif {$core_width_um >= $plan_row_min_core_um} {
    set plan_x [snap_x [expr {$core_x1 - [um $plan_east_corridor_um] - [width_of $plan_top]}]]
    set plan_y [snap_y [expr {$core_y1 - [height_of $plan_top]}]]
    set plan_place north_row
} else {
    set plan_x $stack_x
    set plan_y [snap_y [expr {$fb_y - [um $plan_row_channel_um] - [um $halo_um] - [height_of $plan_top]}]]
    set plan_place column
}
put $plan_top $plan_x $plan_y R0
puts "macros: plan table in the $plan_place, core $core_width_um um wide"

# Second bank mirrored under the first, pins facing up, so that both banks' pins face one strip between them that
# holds their captures, the bank select and the decoder
set plan_floor $plan_y
if {$plan_banks == 2 && $plan_banks_in_row} {
    set plan_high [lindex $plan_table 1]
    set high_x [snap_x [expr {$plan_x - [um $plan_row_gap_um] - [width_of $plan_high]}]]
    if {$high_x < $core_x0} { error "macros: the north row does not hold both plan banks" }
    put $plan_high $high_x $plan_y R0
    puts [format "macros: plan banks side by side %.2f um apart, pins facing south onto one strip" \
        [expr {double($plan_x - $high_x - [width_of $plan_high]) / $dbu}]]
} elseif {$plan_banks == 2} {
    if {$plan_place ne "north_row"} { error "macros: two plan-table banks need the north row" }
    set plan_high [lindex $plan_table 1]
    set plan_floor [snap_y [expr {$plan_y - [um $plan_bank_gap_um] - [height_of $plan_high]}]]
    put $plan_high $plan_x $plan_floor MX
    puts [format "macros: plan banks %.2f um apart, pins facing each other" \
        [expr {double($plan_y - $plan_floor - [height_of $plan_high]) / $dbu}]]
}

# Delay lines from the south edge in pairs, R0 above MX around a shared band of tap slices
set count [llength $lines]
set bands [expr {($count + 1) / 2}]
set backs [expr {($count - 1) / 2}]
set line_height [height_of [lindex $lines 0]]
set strip_floor [expr {$plan_floor - [um $pin_halo_um] - ($plan_banks_in_row ? [um $plan_strip_um] : 0)}]
set stack_top [expr {$plan_floor - [um $halo_um] - ($plan_banks_in_row ? [um $plan_strip_um] : 0) - [um $output_region_um]}]

# Frame buffer in the west region, its pin edge facing the strip, flat (pins north) or standing along the west
# edge (pins east)
if {$frame_buffer_site eq "west_flat"} {
    set fb_x [snap_x [expr {$core_x0 + [um $frame_buffer_west_um]}]]
    set fb_y [snap_y [expr {$strip_floor - [um $frame_buffer_gap_um] - [height_of $frame_buffer]}]]
    put $frame_buffer $fb_x $fb_y MX
} elseif {$frame_buffer_site eq "west_column"} {
    set fb_x [snap_x [expr {$core_x0 + [um $frame_buffer_west_um]}]]
    set fb_y [snap_y [expr {$strip_floor - [um $frame_buffer_gap_um] - [width_of $frame_buffer]}]]
    put $frame_buffer $fb_x $fb_y R90
}
set band [expr {($stack_top - $core_y0 - $count * $line_height - $backs * [um $back_to_back_um]) / $bands}]
if {$band < 10 * $row_height} { error "macros: the tap bands are only [expr {double($band) / $dbu}] um high" }

# Heights of the bands from the bottom, in whole rows, as shares of their sum where the settings give shares
set band_heights [lrepeat $bands $band]
if {[llength $tap_band_shares]} {
    if {[llength $tap_band_shares] != $bands} { error "macros: [llength $tap_band_shares] band shares for $bands bands" }
    set total [tcl::mathop::+ {*}$tap_band_shares]
    set band_heights [lmap share $tap_band_shares { expr {int($bands * $band * $share / $total / $row_height) * $row_height} }]
    foreach height $band_heights {
        if {$height < 10 * $row_height} { error "macros: a tap band is only [expr {double($height) / $dbu}] um high" }
    }
}

# Move a macro by whole rows until its pin edge lies just inside a gcell of the global router that the macro
# barely enters: a bottom pin edge less than a micron below a line of the router's grid, a top pin edge less than a
# micron above one. With the pin edge across the middle of a gcell the router saw too few Metal2 tracks into the
# SRAM's pins. Steps are tried nearest first, among those that the caller allows.
proc gcell_aligned {y pin_offset pins_on_top steps} {
    set gcell [um $::gcell_um]
    set near [um 1.0]
    foreach rows $steps {
        set offset [expr {($y + $rows * $::row_height + $pin_offset) % $gcell}]
        set inside [expr {$pins_on_top ? $offset : $gcell - $offset}]
        if {$inside > 0 && $inside <= $near} { return [expr {$y + $rows * $::row_height}] }
    }
    puts "macros: no row within reach puts the pin edge at [expr {double($y + $pin_offset) / $::dbu}] near a gcell line"
    return $y
}
set upward {0 1}
set either {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6}

set y $core_y0
for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $lines $index]
    if {$index % 2 == 0} {
        set y [snap_y $y]
        if {$index > 0} { set y [gcell_aligned $y $line_height 1 $upward] }
        put $inst $stack_x $y MX
        set y [expr {$y + $line_height + [lindex $band_heights [expr {$index / 2}]]}]
    } else {
        set y [gcell_aligned [snap_y $y 1] 0 0 $either]
        put $inst $stack_x $y R0
        set y [expr {$y + $line_height + [um $back_to_back_um]}]
    }
}
set output_region [expr {double($plan_floor - [um $halo_um] - [[[lindex $lines end] getBBox] yMax]) / $dbu}]
puts [format "macros: output region %.2f um high" $output_region]
puts "macros: tap bands [lmap height $band_heights { format %.2f [expr {double($height) / $dbu}] }] um high"

# Cut the rows under the macros and the row that touches each edge, or their Metal1 rails short to the macros
cut_rows -halo_width_x $halo_um -halo_width_y 1.0

# Keep-outs: a narrow one on the pin side for pin access and the capture rows, the halo elsewhere
foreach inst [concat $frame_buffer $plan_table $lines] {
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    set pins_east [expr {[$inst getOrient] eq "R90"}]
    set below [um [expr {$pins_east ? $halo_um : $pins_down ? $pin_halo_um : $halo_um}]]
    set above [um [expr {$pins_east || $pins_down ? $halo_um : $pin_halo_um}]]
    set x0 [expr {max($core_x0, [$box xMin] - [um $halo_um])}]
    set x1 [expr {min($core_x1, [$box xMax] + [um [expr {$pins_east ? $pin_halo_um : $halo_um}]])}]
    set y0 [expr {max($core_y0, [$box yMin] - $below)}]
    set y1 [expr {min($core_y1, [$box yMax] + $above)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Keep cells out of the pocket beside the frame buffer and above a plan table in the column. It opens only on the
# east corridor and the channel under the frame buffer, so logic placed there overflowed both at global routing.
if {$plan_place eq "column"} {
    set pocket_x0 [expr {[[$frame_buffer getBBox] xMax] + [um $halo_um]}]
    set pocket_y0 [expr {[[[lindex $plan_table 0] getBBox] yMax] + [um $halo_um]}]
    odb::dbBlockage_create $block $pocket_x0 $pocket_y0 $core_x1 $core_y1
    puts [format "macros: pocket %.2f x %.2f um kept free of cells" \
        [expr {double($core_x1 - $pocket_x0) / $dbu}] [expr {double($core_y1 - $pocket_y0) / $dbu}]]
}

# Leave the corridor along the west ends of the delay lines and the plan table to the FFT write bus, the broadcast
# controls and the register file's nets, which all pass there. A soft blockage keeps the placer out and lets repair
# buffers in; filled with logic, the corridor overflowed at global routing.
set corridor_x1 [expr {$stack_x - [um $halo_um]}]
set corridor_x0 [expr {$corridor_x1 - [um $west_corridor_um]}]
set corridor_y1 [expr {min($core_y1, [[[lindex $plan_table 0] getBBox] yMax] + [um $halo_um])}]
if {$plan_banks_in_row} { set corridor_y1 [expr {[[[lindex $lines end] getBBox] yMax] + [um $halo_um]}] }
set corridor [odb::dbBlockage_create $block $corridor_x0 $core_y0 $corridor_x1 $corridor_y1]
$corridor setSoft
puts [format "macros: corridor %.2f um wide west of the delay lines" [expr {double($corridor_x1 - $corridor_x0) / $dbu}]]

# Keep the placer out of an apron in front of the west mouth of the strip between two plan banks, where the
# strip's nets turn and leave, so that the router finds its tracks free of cells' pins there
if {$plan_banks == 2 && !$plan_banks_in_row && $plan_strip_apron_um > 0} {
    set apron_y0 [[$plan_high getBBox] yMax]
    set apron_y1 [[$plan_top getBBox] yMin]
    set apron_x1 [expr {min([[$plan_top getBBox] xMin], [[$plan_high getBBox] xMin]) - [um $halo_um]}]
    set apron [odb::dbBlockage_create $block [expr {$apron_x1 - [um $plan_strip_apron_um]}] $apron_y0 $apron_x1 $apron_y1]
    $apron setSoft
    puts [format "macros: apron %.2f um wide at the west mouth of the strip" $plan_strip_apron_um]
}

# Keep the placer out of the openings at both ends of a flat frame buffer in the west region, which every net
# between the strip's side of it and the south passes, so that the router finds their tracks free of cells' pins
if {$frame_buffer_site eq "west_flat" && $frame_buffer_openings_soft_blockage} {
    set box [$frame_buffer getBBox]
    set level_y0 [expr {[$box yMin] - [um $halo_um]}]
    set level_y1 [expr {[$box yMax] + [um $pin_halo_um]}]
    foreach {x0 x1} [list $core_x0 [expr {[$box xMin] - [um $halo_um]}] [expr {[$box xMax] + [um $halo_um]}] $corridor_x0] {
        if {$x1 - $x0 < [um 1.0]} continue
        set opening [odb::dbBlockage_create $block $x0 $level_y0 $x1 $level_y1]
        $opening setSoft
        puts [format "macros: opening %.2f um wide beside the frame buffer kept free of placed cells" [expr {double($x1 - $x0) / $dbu}]]
    }
}

# Keep the placer out of the corridor east of the stack, which the product buses of every band cross to the sum
if {$stack_end_soft_blockage} {
    set east_x0 [expr {[[[lindex $lines 0] getBBox] xMax] + [um $halo_um]}]
    set east_y1 [expr {[[[lindex $lines end] getBBox] yMax] + [um $halo_um]}]
    set east [odb::dbBlockage_create $block $east_x0 $core_y0 $core_x1 $east_y1]
    $east setSoft
    puts [format "macros: corridor %.2f um wide east of the delay lines" [expr {double($core_x1 - $east_x0) / $dbu}]]
}

check_macros
save_stage 2_macros
