# Worst setup path of each class
set stage $::env(CLASSES_STAGE)
if {[string range $stage 0 1] >= 9 || [string match 1?_* $stage]} {
    set ::clock_tree_built 1
}
set ::env(FLOW_FROM) $::env(FLOW_BUILD)/$stage.odb
source [file join [file dirname [info script]] .. flow open.tcl]

# Wires of the stage: the extraction of each corner once routed, else the placement estimate
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
    foreach scene $::scene_names {
        read_spef -corner $scene [string map [list CORNER [dict get $::scene_corners $scene]] $::env(CLASSES_SPEF)]
    }
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

# Classes, by start and end registers
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
set macro_inputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![string match */*CLK [get_full_name $pin]]} { lappend macro_inputs $pin }
    }
}
set line_macros [get_cells -filter "ref_name =~ RM_IHPSG13*" g_line*]
set classes [list \
    "Branch and rotation index to the tap ROMs" [get_cells {u_filter_control.tap_* g_line*.u_tap.tap_* g_line*.u_tap.age_*}] [get_pins g_line*.u_tap.coefficient_held*/D] \
    "Sum, across the pair sums"                 [get_cells u_sum.band_*] [get_pins u_sum.total_*/D] \
    "Sum, line pairs"                           [get_cells g_line*.u_tap.product_*] [get_pins u_sum.band_*/D] \
    "Inverse FFT"                               [get_cells u_ifft.*] [get_pins u_ifft.*/D] \
    "Tap multiply"                              [get_cells g_line*] [get_pins g_line*.u_tap.full_*/D] \
    "Advance replicas"                          {} [get_pins {*advance$*/D *advance_*/D}] \
    "Gain stage"                                {} [get_pins u_gain.*/D] \
    "Output register"                           [get_cells u_sum.total_*] [get_pins u_sum.filter_sample*/D] \
    "Delay-line read capture"                   $line_macros {} \
    "Frame buffer read capture"                 [get_cells u_frame_buffer.*u_macro] {} \
    "Plan table read capture"                   [get_cells u_plan_table.*u_macro] {} \
    "SRAM inputs"                               {} $macro_inputs \
    "DAC outputs"                               {} [get_ports out_*] \
]

# Report each class at the slow corner of the functional mode
puts "classes: $stage, $wires, func at the slow corner"
set missing 0
foreach {name from to} $classes {
    set options [list -path_delay max -scenes slow -group_path_count 1]
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]} { lappend options -to $to }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        puts [format "classes: %-42s no path found" $name]
        incr missing
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    puts [format "classes: %-42s %+.3f ns  %s -> %s" $name [expr {[$path slack] * 1e9}] $start $end]
}
if {$missing} {
    error "classes: $missing classes matched no path"
}
