# Open a stage
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads

# Libraries at the slow and the fast corner
define_corners slow fast
read_liberty -corner slow $slow_lib
foreach lib $macro_slow_libs {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $fast_lib
foreach lib $macro_fast_libs {
    read_liberty -corner fast $lib
}

# Design, from the netlist or from the previous stage
set start $::env(FLOW_FROM)
if {[file extension $start] eq ".v"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $start
    link_design $design
} else {
    read_db $start
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Constraints of both modes, wires and cells
read_modes
source $platform/setRC.tcl
set_dont_use $dont_use

# Give the vias the technology LEF's resistance again. The platform's wire script sets a tenth of it, so the clock
# tree was balanced on estimates that its routed wires then missed by 0.37 ns of skew at the slow corner.
dict for {layer ohms} [lef_cut_resistances $tech_lef] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
