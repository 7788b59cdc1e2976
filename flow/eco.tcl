# Reset tree ECO on the routed layout
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
file mkdir $reports
set shift_sdc [file join [file dirname $func_sdc] gannet_sfb_shift.sdc]
estimate_parasitics -global_routing

# Walk back from a reset pin through buffers to the gate that drives the reset tree
proc tree_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The buffers that repair strung below a root net
proc tree_buffers {root} {
    set found {}
    set front [list $root]
    while {[llength $front]} {
        set ahead {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
                lappend found [$inst getName]
                lappend ahead [[$inst findITerm X] getNet]
            }
        }
        set front $ahead
    }
    return $found
}

# In shift mode the test mode bypasses the ring's reset synchronizer, so the port reaches every ring register
# within the reset's 7.27 ns bound. Repair had strung the reset through a chain of 36 buffers, since in the
# functional mode it has the ring clock's 50 ns. Take the chain out and buffer the reset again as a tree.
set probe [[$block findInst {u_ring.last_data[56]$_DFFE_PP0P_}] findITerm RESET_B]
set root [tree_root $probe]
set chain [tree_buffers $root]
puts "eco: [llength $chain] buffers below [$root getName]"
if {![llength $chain]} { error "eco: no buffers found below the ring reset" }

remove_fillers
global_route -start_incremental
remove_buffers {*}$chain
repair_design
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route what changed, and fill again
lassign [split $routing_layers -] bottom_layer top_layer
file delete -force $reports/12_eco_drc.rpt
detailed_route -output_drc $reports/12_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
set markers 0
if {[file exists $reports/12_eco_drc.rpt]} {
    set channel [open $reports/12_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers markers left by the router"
filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/12_antenna.txt]
puts "antenna: $antennas nets break the antenna rules"
check_supplies

# Figures of the reset in shift mode, then of the functional mode
read_constraints $shift_sdc
estimate_parasitics -global_routing
report_checks -path_delay max -through [get_pins {u_ring.last_data[56]$_DFFE_PP0P_/RESET_B}] > $reports/12_eco_reset_shift.txt
puts [format "timing: shift mode reset slack %.3f ns" [worst_slack -max]]
read_constraints $func_sdc
report_timing_figures 12_eco

save_stage 12_eco
