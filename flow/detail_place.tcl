# Timing repair and detailed placement
source [file join [file dirname [info script]] open.tcl]
estimate_parasitics -placement

# A buffer at each port, then slew, load and fan-out repair
buffer_ports
repair_design

# Setup repair on placement wires, ideal clocks
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on a gap in the constraints, a macro off its grid or an open supply pin
global_connect
check_constrained $build/8_detail_place.check_setup.txt
check_macros
check_supplies

# Figures
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/8_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/8_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.txt
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set figures [open $reports/8_figures.txt w]
foreach {label value} [list \
    setup_wns_ns [format %.3f [sta::worst_slack -max]] \
    setup_tns_ns [format %.3f [sta::total_negative_slack -max]] \
    hold_wns_ns [format %.3f [sta::worst_slack -min]] \
    cells [llength [$block getInsts]] \
    cell_area_um2 [format %.0f $cell_area] \
    utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]] {
    puts $figures "$label $value"
    puts "timing: $label $value"
}
close $figures

save_stage 8_detail_place
write_verilog $build/8_detail_place.v
