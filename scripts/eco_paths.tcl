# Slack of the paths through the nets that a metal change made or rewired
set ::clock_tree_built 1
set ::env(FLOW_FROM) $::env(FLOW_BUILD)/13_final.odb
source [file join [file dirname [info script]] .. flow open.tcl]
foreach scene $::scene_names {
    read_spef -corner $scene $::env(FLOW_BUILD)/final/${design}_[dict get $::scene_corners $scene].spef
}

# Nets of the change, from the stage's table
set channel [open $::env(ECO_NETS)]
set names {}
foreach line [lrange [split [read $channel] \n] 1 end] {
    if {[llength $line] == 3} { lappend names [lindex $line 0] }
}
close $channel
if {![llength $names]} { error "paths: no net in $::env(ECO_NETS)" }

# Worst setup and hold slack through each net's driver, in the functional mode at both corners
set report [open $::env(ECO_PATHS) w]
puts $report "net setup_slow_ns hold_slow_ns setup_fast_ns hold_fast_ns"
set worst {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} { error "paths: no net $name in the layout" }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { error "paths: net $name has no driver" }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set row [list $name]
    foreach scene {slow fast} {
        foreach side {max min} {
            set ends [find_timing_paths -through $pin -path_delay $side -scenes $scene -group_path_count 1]
            if {![llength $ends]} {
                lappend row none
                continue
            }
            set slack [get_property [lindex $ends 0] slack]
            lappend row [format %.3f $slack]
            lappend worst "$scene $side $slack $name"
        }
    }
    puts $report [join $row " "]
    puts "paths: [join $row { }]"
}
close $report
foreach scene {slow fast} {
    foreach side {max min} {
        set values [lmap entry $worst { if {[lindex $entry 0] ne $scene || [lindex $entry 1] ne $side} continue; lindex $entry 2 }]
        if {![llength $values]} { error "paths: no timed path through the change at $scene $side" }
        puts [format "paths: worst %s slack through the change at the %s corner %.3f ns" \
            [expr {$side eq "max" ? "setup" : "hold"}] $scene [tcl::mathfunc::min {*}$values]]
    }
}
