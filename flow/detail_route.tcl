# Global route, antennas, fill and detailed route
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
file mkdir $reports

# Keep the spare outputs reachable, for a release whose spares are placed before routing
if {$spare_output_keepout} {
    keep_spare_outputs_open
}

# Route the repaired design afresh for the guides, and stop on overflow. A route without overflow writes no report,
# so an old one goes first.
file delete -force $reports/11_congestion.rpt
set_routing_capacity
global_route -allow_congestion -congestion_report_file $reports/11_congestion.rpt -verbose
set overflow [report_overflow $reports/11_congestion.rpt]
puts "route: global route overflow $overflow"
if {$overflow > $route_overflow_limit} {
    error "route: global route overflows by $overflow tracks, see $reports/11_congestion.rpt"
}

# Diodes where a net breaks the antenna rules on its guides
repair_antennas $diode_cell -ratio_margin 10
check_placement -verbose

# Fill the rows ahead of routing. Decap cells are left out because they break the kit's rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route below TopMetal1, which carries the grid
lassign [split $routing_layers -] bottom_layer top_layer
file delete -force $reports/11_route_drc.rpt
detailed_route -output_drc $reports/11_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

# Count what the router left
set markers 0
if {[file exists $reports/11_route_drc.rpt]} {
    set channel [open $reports/11_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers markers left by the router"
if {$markers} { error "route: the router left $markers markers, see $reports/11_route_drc.rpt" }
set antennas [check_antennas -report_file $reports/11_antenna.txt]
puts "antenna: $antennas nets break the antenna rules"

global_connect
check_supplies
save_stage 11_detail_route
