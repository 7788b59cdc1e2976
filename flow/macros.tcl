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
set lines {}
foreach inst [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist *u_delay_line*] {
    regexp {g_line\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend lines [list $index $inst]
}
set lines [lmap pair [lsort -integer -index 0 $lines] { lindex $pair 1 }]
if {[llength $frame_buffer] != 1 || [llength $plan_table] != 1 || [llength $lines] < 4} {
    error "macros: expected one frame buffer, one plan table and TAPS+1 delay lines"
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

# Frame buffer in the north-west corner, pins facing south
set fb_x $core_x0
set fb_y [snap_y [expr {$core_y1 - [height_of $frame_buffer]}]]
put $frame_buffer $fb_x $fb_y R0

# Plan table in the north row, or at the top of the delay-line column where the core is narrow
set core_width_um [expr {double($core_x1 - $core_x0) / $dbu}]
set stack_x [snap_x [expr {$core_x1 - [um $stack_end_corridor_um] - [width_of [lindex $lines 0]]}]]
if {$core_width_um >= $plan_row_min_core_um} {
    set plan_x [snap_x [expr {$core_x1 - [width_of $plan_table]}]]
    set plan_y [snap_y [expr {$core_y1 - [height_of $plan_table]}]]
    set plan_place north_row
} else {
    set plan_x $stack_x
    set plan_y [snap_y [expr {$fb_y - [um $plan_row_channel_um] - [um $halo_um] - [height_of $plan_table]}]]
    set plan_place column
}
put $plan_table $plan_x $plan_y R0
puts "macros: plan table in the $plan_place, core $core_width_um um wide"

# Delay lines from the south edge in pairs, R0 above MX around a shared band of tap slices
set count [llength $lines]
set bands [expr {($count + 1) / 2}]
set backs [expr {($count - 1) / 2}]
set line_height [height_of [lindex $lines 0]]
set stack_top [expr {$plan_y - [um $halo_um] - [um $output_region_um]}]
set band [expr {($stack_top - $core_y0 - $count * $line_height - $backs * [um $back_to_back_um]) / $bands}]
if {$band < 10 * $row_height} { error "macros: the tap bands are only [expr {double($band) / $dbu}] um high" }
set y $core_y0
for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $lines $index]
    if {$index % 2 == 0} {
        set y [snap_y $y]
        put $inst $stack_x $y MX
        set y [expr {$y + $line_height + $band}]
    } else {
        set y [snap_y $y 1]
        put $inst $stack_x $y R0
        set y [expr {$y + $line_height + [um $back_to_back_um]}]
    }
}
puts [format "macros: tap bands %.2f um high" [expr {double($band) / $dbu}]]

# Keep-outs: a narrow one on the pin side for pin access and the capture rows, the halo elsewhere
foreach inst [concat $frame_buffer $plan_table $lines] {
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    set below [um [expr {$pins_down ? $pin_halo_um : $halo_um}]]
    set above [um [expr {$pins_down ? $halo_um : $pin_halo_um}]]
    set x0 [expr {max($core_x0, [$box xMin] - [um $halo_um])}]
    set x1 [expr {min($core_x1, [$box xMax] + [um $halo_um])}]
    set y0 [expr {max($core_y0, [$box yMin] - $below)}]
    set y1 [expr {min($core_y1, [$box yMax] + $above)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

check_macros
save_stage 2_macros
