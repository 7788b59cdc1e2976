# Global route and repair
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
file mkdir $reports

# Route for the repair's wires
set_routing_capacity
global_route -allow_congestion -congestion_report_file $reports/10_congestion.rpt

# Repair on global-route wires
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose

# Stop on a gap in the constraints or an open supply pin
global_connect
check_constrained $build/10_global_route.check_setup.txt
check_supplies

# Figures
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/10_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/10_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_electrical.txt
report_timing_figures 10_global_route

save_stage 10_global_route
