# Hand-off views of one corner
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read only this corner's libraries, so that no view mixes the other's delays
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out
if {$corner eq "slow"} {
    set libraries [concat [list $slow_lib] $macro_slow_libs]
} else {
    set libraries [concat [list $::env(FAST_LIB)] $::env(MACRO_FAST_LIBS)]
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(FLOW_FROM)

# Constraints of the built tree, without the port drivers
# Skip set_driving_cell while the SDC is read, because the chip's own cells
# drive the pins and the slow library's buffer would otherwise sit inside
# every arc of both views
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $func_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_drive 0 [all_inputs]

# Parasitics of the routed wires
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# Timing view
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "handoff: $out/${design}_$corner.lib"
puts "handoff: $out/${design}_$corner.spef"

# Abstract, netlist and constraints, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog $out/$design.v
    write_sdc $out/${design}_func.sdc
    puts "handoff: $out/$design.lef"
    puts "handoff: $out/$design.v"
    puts "handoff: $out/${design}_func.sdc"
}
