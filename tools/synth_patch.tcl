# ECO patch logic synthesis
set top $::env(PATCH_TOP)
set out $::env(PATCH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries and technology, as for the block
read_liberty $::env(SLOW_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Sources, with registers kept by name and polarity
read_rtl -top $top -ignore_assertions {*}$::env(PATCH_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc $::env(PATCH_SDC)

# Build and write one flat module
synthesize -effort $::env(SYNTH_EFFORT)
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist -flat -noattr $out/$top.v
