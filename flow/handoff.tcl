# Hand-off views of one corner
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Read only this corner's libraries, so that no view mixes the other's delays
if {$corner eq "slow"} {
    set libraries [concat [list $slow_lib] $macro_slow_libs]
} else {
    set libraries [concat [list $fast_lib] $macro_fast_libs]
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(FLOW_FROM)

# Parasitics of this corner, as the final stage extracted them
set spef $::env([string toupper $corner]_SPEF)
read_spef $spef
file copy -force $spef $out/${design}_$corner.spef
puts "handoff: $out/${design}_$corner.spef copied from $spef"

# Functional constraints, without the port drivers
# Skip set_driving_cell while the SDC is read, because the chip's own cells drive the pins and the slow library's
# buffer would otherwise sit inside every arc of both views. The model does not depend on the port delays, so the
# SDC is read as before the tree, without the search for reference pins, and the clocks are propagated here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 0
read_sdc $func_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Timing view
set model $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model
puts "handoff: $model written"

# Abstract and netlist, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog $out/$design.v
    puts "handoff: $out/$design.lef written"
    puts "handoff: $out/$design.v written"
}
