# Final views and extracted timing
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
set final $build/final
file mkdir $reports $final

# Write the layout and netlist, without the routing obstructions over the spare outputs
if {$spare_output_keepout} {
    release_spare_outputs
}
save_stage 13_final
write_def $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_power.v
puts "final: $final/$design.def and $final/$design.v written"

# Extract the final DEF as sign-off does, then time both modes at both corners
extract_corners $final/$design.def $final/$design.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/13_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/13_hold_paths.txt
foreach scene $scene_names {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -format end > $reports/13_setup_$scene.txt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format end > $reports/13_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_electrical.txt
report_clock_latency > $reports/13_clock_latency.txt
report_timing_figures 13_final
timing_misses
