# Pin placement
source [file join [file dirname [info script]] open.tcl]

# Find the macros that the pins line up with
proc macro_box {master} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { return [$inst getBBox] }
    }
    error "pins: no $master placed"
}
proc um {value} { expr {double($value) / $::dbu} }
set core [$block getCoreArea]
set frame_buffer [macro_box RM_IHPSG13_2P_256x32_c2_bm_bist]
set plan_table [macro_box RM_IHPSG13_1P_256x64_c2_bm_bist]

# Group the ports by interface
proc ports {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}
set switch_stream [ports {in_valid in_ready in_data*}]
set dac_stream [ports {out_valid out_ready out_data*}]
set corner_group [ports {clk rst_n ring_clk ring_rst_n dwell_strobe ring_in* ring_out*}]
set scan_group [ports {scan_en test_mode scan_in* scan_out*}]

# Pins of a released layout, where the settings name one: every signal pin on the same layer, at the same place
# and with the same shape, so that the block drops into that release's slot
if {$pins_from_def ne ""} {
    set digest [lindex [exec sha256sum $pins_from_def] 0]
    if {$digest ne $pins_from_def_sha256} { error "pins: $pins_from_def is not the released layout ($digest)" }
    set channel [open $pins_from_def]
    set text [read $channel]
    close $channel
    set pins_section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    set units [expr {double([lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} $text] 1])}]

    # Move each edge's pins with the macros that they line up with, where the outline differs from the released
    # one: the switch stream stays under the frame buffer, the DAC stream level with the output region, and the
    # south edge keeps its distances from the south-west corner
    set shift_west 0.0
    set shift_east 0.0
    set pin_west_gap_um 8.0
    if {$pins_follow_macros} {
        set released_plan_floor ""
        foreach {entry component master x y} [regexp -all -inline -- {- (\S+) (RM_IHPSG13_\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $text] {
            if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} { set released_frame_buffer [expr {$y / $units}] }
            if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} { set released_plan_floor [expr {$y / $units}] }
        }
        set plan_floor inf
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
            set plan_floor [expr {min($plan_floor, [um [[$inst getBBox] yMin]])}]
        }
        set shift_west [expr {[um [$frame_buffer yMin]] - $released_frame_buffer}]
        set shift_east [expr {$plan_floor - $released_plan_floor}]

        # With both plan banks in the north row, the switch stream goes just above the frame buffer's pin edge,
        # which faces the strip, and the DAC stream to the middle of the output region above the stack
        if {$plan_banks_in_row} {
            set west_low inf
            set east_low inf
            set east_high -inf
            foreach {entry name x0 y0 x1 y1 x y} [regexp -all -inline -- \
                    {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} \
                    $pins_section] {
                set pin_y [expr {($y + ($y0 + $y1) / 2.0) / $units}]
                if {($x + ($x0 + $x1) / 2.0) / $units < 1.0} {
                    set west_low [expr {min($west_low, $pin_y)}]
                } elseif {$pin_y > 1.0} {
                    set east_low [expr {min($east_low, $pin_y)}]
                    set east_high [expr {max($east_high, $pin_y)}]
                }
            }
            set stack_top 0
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} { set stack_top [expr {max($stack_top, [um [[$inst getBBox] yMax]])}] }
            }
            set region_low [expr {$stack_top + $halo_um}]
            set region_high [expr {$plan_floor - $pin_halo_um - $plan_strip_um}]
            set shift_west [expr {[um [$frame_buffer yMax]] + $pin_halo_um + $pin_west_gap_um - $west_low}]
            set shift_east [expr {($region_low + $region_high) / 2.0 - ($east_low + $east_high) / 2.0}]
            puts [format "pins: switch stream from %.2f um, DAC stream centred in the output region %.2f to %.2f um" \
                [expr {$west_low + $shift_west}] $region_low $region_high]
        }
        puts [format "pins: west edge moved %.2f um, east edge %.2f um, with the macros" $shift_west $shift_east]
    }
    set die_width [um [[$block getDieArea] xMax]]
    set placed 0
    foreach {entry name layer x0 y0 x1 y1 x y orient} [regexp -all -inline -- \
            {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} \
            $pins_section] {
        if {$orient ne "N"} { error "pins: $name is placed $orient in $pins_from_def" }
        if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of $pins_from_def is no port of the design" }
        set pin_x [expr {($x + ($x0 + $x1) / 2.0) / $units}]
        set pin_y [expr {($y + ($y0 + $y1) / 2.0) / $units}]
        if {$pins_follow_macros} {
            if {$pin_x < 1.0} {
                set pin_y [expr {$pin_y + $shift_west}]
            } elseif {$pin_y > 1.0} {
                set pin_x [expr {$die_width - ($x1 - $x0) / 2.0 / $units}]
                set pin_y [expr {$pin_y + $shift_east}]
            }
        }
        place_pin -pin_name $name -layer $layer \
            -location [list $pin_x $pin_y] \
            -pin_size [list [expr {($x1 - $x0) / $units}] [expr {($y1 - $y0) / $units}]]
        incr placed
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] has no pin in $pins_from_def" }
    }
    puts "pins: $placed pins placed as in $pins_from_def"
} else {
    # Switch stream on the west edge, just below the frame buffer
    set pin_west_gap_um 8.0
    set west_top [expr {[um [$frame_buffer yMin]] - $pin_west_gap_um}]
    set west_bottom [expr {$west_top - 3.0 * [llength $switch_stream]}]
    set_io_pin_constraint -pin_names $switch_stream -region [format "left:%.2f-%.2f" $west_bottom $west_top]

    # DAC stream on the east edge, level with the output region between the delay-line stack and the plan table
    set stack_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} { set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}] }
    }
    set east_top [expr {[um [$plan_table yMin]] - $halo_um}]
    set east_bottom [expr {max($east_top - $output_region_um, [um $stack_top] + $halo_um)}]
    set_io_pin_constraint -pin_names $dac_stream -region [format "right:%.2f-%.2f" $east_bottom $east_top]

    # Clocks, resets, strobe and ring at the south-west corner
    set corner_left [um [$core xMin]]
    set corner_right [expr {$corner_left + $pin_corner_span_um / 2}]
    set_io_pin_constraint -pin_names $corner_group -region [format "bottom:%.2f-%.2f" $corner_left $corner_right]

    # Scan ports on the south edge, west part
    set scan_left [expr {$corner_right + $pin_west_gap_um}]
    set scan_right [expr {$scan_left + $pin_corner_span_um}]
    set_io_pin_constraint -pin_names $scan_group -region [format "bottom:%.2f-%.2f" $scan_left $scan_right]

    # Place on Metal2 and Metal3 only
    place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

    foreach {label names} [list switch_stream $switch_stream dac_stream $dac_stream corner $corner_group scan $scan_group] {
        puts [format "pins: %-14s %3d pins" $label [llength $names]]
    }
}
save_stage 3_pins
