# Timing ECO on the routed layout
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
set eco $build/eco
file mkdir $reports $eco
lassign [split $routing_layers -] bottom_layer top_layer
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : $eco_rounds}]

# Input ports that drive logic beside a buffer. Repairs before routing can leave a port driving its buffer and,
# next to it, logic that sign-off's port rule wants behind a buffer.
proc unbuffered_inputs {} {
    set nets {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        set buffers 0
        set logic 0
        foreach iterm [$net getITerms] {
            if {[regexp {^sg13g2_(buf|inv)_\d+$|^sg13g2_antennanp$} [[[$iterm getInst] getMaster] getName]]} { incr buffers } else { incr logic }
        }
        if {$buffers && $logic} { lappend nets [$net getName] }
    }
    return $nets
}

# Extract and time every mode and corner, repair what misses on the routed database, route it again, and repeat.
# Whatever still misses after the last round stops the flow.
for {set round 0} {1} {incr round} {
    write_def $eco/round_$round.def
    extract_corners $eco/round_$round.def $eco/round_$round.spef
    set misses [timing_misses 0.0 $eco_hold_floor_ns]
    set skew [sample_clock_skew]
    puts [format "clock: sample clock skew %.3f ns at the slow corner, target %.3f ns" $skew $eco_clock_skew_ns]
    if {$skew > $eco_clock_skew_ns} { lappend misses [list slow skew $skew] }
    set unbuffered [unbuffered_inputs]
    if {[llength $unbuffered]} {
        puts "eco: input ports without a buffer of their own: $unbuffered"
        lappend misses [list all ports [llength $unbuffered]]
    }
    if {![llength $misses]} {
        puts "eco: round $round, every mode and corner meets setup and hold, and the clock its skew target"
        break
    }
    foreach miss $misses {
        lassign $miss scene check slack
        if {$check in {skew ports}} continue
        set side [expr {$check eq "setup" ? "max" : "min"}]
        report_checks -path_delay $side -scenes $scene -slack_max 0 -group_path_count 20 -format end \
            > $reports/12_eco_round_${round}_${scene}_$check.txt
    }
    if {$round >= $rounds} {
        error "eco: [llength $misses] scene checks still miss after $rounds rounds: $misses"
    }
    puts "eco: round [expr {$round + 1}] repairs [llength $misses] scene checks: $misses"

    # Even out the routed tree on its extraction, then time it again in the next round
    if {[lsearch -index 1 $misses skew] >= 0} {
        balance_routed_clock_tree $eco_clock_skew_aim_ns $extraction_rules $bottom_layer $top_layer
        check_placement -verbose
        set antennas [check_antennas -report_file $reports/12_antenna.txt]
        puts "antenna: $antennas nets break the antenna rules"
        if {$antennas} { error "antenna: $antennas nets break the antenna rules after the clock repair" }
        check_supplies
        continue
    }

    # Buffer the bare ports, repair on the extracted wires, then legalize the changed cells
    remove_fillers
    global_route -start_incremental
    foreach net $unbuffered {
        insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name port_buffer
    }
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin_ns
    repair_timing -hold -hold_margin $eco_hold_margin_ns
    detailed_placement
    global_route -end_incremental
    check_placement -verbose

    # Route what changed, and fill again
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
    if {$markers} { error "route: the ECO route left $markers markers, see $reports/12_eco_drc.rpt" }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    set antennas [check_antennas -report_file $reports/12_antenna.txt]
    puts "antenna: $antennas nets break the antenna rules"
    if {$antennas} { error "antenna: $antennas nets break the antenna rules after the ECO route" }
    check_supplies
}

# Figures on the extracted wires
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/12_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/12_hold_paths.txt
report_timing_figures 12_eco

save_stage 12_eco
