# Gannet-SFB synthesis
set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries, cells first for the units
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}

# Technology LEF gives the wire loads
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Cells kept for layout or never used
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
read_rtl -top $top -parameter TAPS=$::env(TAPS) -ignore_assertions {*}$::env(RTL_FILES)

# Registers stay as written, by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Timing for the functional clock
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) -read_dir [file dirname $::env(SDC_FUNC)] $::env(SDC_FUNC)

# Keep every clock gate that the RTL places, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# Build, with the stages for the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports and results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 20 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv
file mkdir $out/reference
write_reference -findings $out/reference.findings $out/reference/$top.ref.v
