# Sizing for power on the routed layout
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
set work $build/size
file mkdir $reports $work
lassign [split $routing_layers -] bottom_layer top_layer

# Time the routed layout on its own extraction
write_def $work/before.def
extract_corners $work/before.def $work/before.spef
set misses [timing_misses $size_setup_floor_ns $eco_hold_floor_ns]
if {[llength $misses]} { error "size: the routed layout already misses before sizing: $misses" }
report_tns
report_worst_slack -max
report_worst_slack -min

# Note every cell's master, and keep the clock network as it is
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend clock_cells [[$iterm getInst] getName] }
    }
}
set clock_cells [lsort -unique $clock_cells]
if {[llength $clock_cells]} { set_dont_touch [get_cells $clock_cells] }
puts "size: [llength $clock_cells] clock tree cells kept as they are"

# Give the slack above the floor to power, on the extracted wires
global_route -start_incremental
repair_timing -recover_power $size_recover_power_pct -setup_margin $size_setup_margin_ns -skip_buffering \
    -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap

# Legalize the resized cells alone
set resized {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            error "size: $name ([[$inst getMaster] getName]) was added by the power recovery"
        }
        lappend added $inst
        continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
if {[dict size $masters] + [llength $added] != [llength [$block getInsts]]} { error "size: the power recovery removed cells" }
puts "size: [llength $resized] cells resized, [llength $added] hold buffers added where a smaller cell sped a path up"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental
check_placement -verbose

# Route what changed, and fill again
file delete -force $reports/12_size_drc.rpt
detailed_route -output_drc $reports/12_size_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
set markers 0
if {[file exists $reports/12_size_drc.rpt]} {
    set channel [open $reports/12_size_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers markers left by the router"
if {$markers} { error "route: the sizing route left $markers markers, see $reports/12_size_drc.rpt" }
filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/12_size_antenna.txt]
puts "antenna: $antennas nets break the antenna rules"
if {$antennas} { error "antenna: $antennas nets break the antenna rules after the sizing route" }
check_supplies

# List the changes, then time the result on its own extraction
set channel [open $reports/12_size_cells.txt w]
foreach inst $resized {
    puts $channel [format "%s %s %s" [$inst getName] [dict get $masters [$inst getName]] [[$inst getMaster] getName]]
}
foreach inst $added {
    puts $channel [format "%s added %s" [$inst getName] [[$inst getMaster] getName]]
}
close $channel
write_def $work/after.def
extract_corners $work/after.def $work/after.spef
set misses [timing_misses $size_setup_floor_ns $eco_hold_floor_ns]
if {[llength $misses]} { error "size: sizing left misses against the floors: $misses" }
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/12_size_setup_paths.txt
report_timing_figures 12_size

save_stage 12_size
