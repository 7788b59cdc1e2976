# Final views and extracted timing
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
set final $build/final
file mkdir $reports $final

# Write the layout and netlist before extraction, which drops the router's patches
save_stage 13_final
write_def $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_power.v
puts "final: $final/$design.def and $final/$design.v written"

# Extract, then time both corners on the extracted wires
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $final/$design.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final/$design.spef
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/13_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/13_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_electrical.txt
report_clock_latency > $reports/13_clock_latency.txt
report_timing_figures 13_final
