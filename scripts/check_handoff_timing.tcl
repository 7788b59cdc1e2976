# Hand-off constraints against the sign-off run
source [file join [file dirname [info script]] .. flow settings.tcl]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(HANDOFF_DIR)
set tolerance_pct 1.0
set status 0

proc verdict {passed text} {
    global status
    if {!$passed} { set status 1 }
    puts "handoff: [expr {$passed ? "PASS" : "FAIL"}] $text"
}

# Run one loading command, and count what it printed as warnings or errors
proc load_view {label command} {
    set ::load_command $command
    set ::load_failed 1
    set ::load_message ""
    sta::with_output_to_variable text { set ::load_failed [catch {uplevel #0 $::load_command} ::load_message] }
    set problems [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
    if {$::load_failed} { lappend problems $::load_message }
    foreach problem [lrange $problems 0 4] {
        puts "handoff:   $problem"
    }
    if {[llength $problems]} {
        verdict 0 "$label printed [llength $problems] warnings or errors"
    }
    return [expr {![llength $problems]}]
}

# Fresh session with the hand-off views and this corner's cell and SRAM libraries
set libraries [expr {$corner eq "slow" ? [concat $slow_lib $macro_slow_libs] : [concat $fast_lib $macro_fast_libs]}]
set loaded 1
foreach library $libraries {
    set loaded [expr {[load_view "[file tail $library]" [list read_liberty $library]] && $loaded}]
}
set netlist $views/$design.v
set spef $views/${design}_$corner.spef
set sdc $views/${design}_$mode.sdc

# Substitute sign-off's reference registers, if asked. The written file names one register for each clock, chosen
# near the mean clock arrival at both corners, while sign-off chooses the register nearest the mean at each corner
# alone, so only this substitution can show that everything else in the file equals what sign-off timed.
set substituted [expr {[info exists ::env(CHECK_REFERENCES)] && $::env(CHECK_REFERENCES) eq "signoff"}]
if {$substituted} {
    set effective [glob -nocomplain $::env(CHECK_SIGNOFF)/timing/$mode/${corner}_*/effective.sdc]
    if {[llength $effective] != 1} {
        verdict 0 "$mode $corner reference registers not found, [llength $effective] sign-off constraint files"
        exit 1
    }
    set channel [open [lindex $effective 0]]
    set signoff_text [read $channel]
    close $channel
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set pattern {-clock \[get_clocks \{([^\}]+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
    set signoff_references {}
    foreach {match clock pin} [regexp -all -inline -- $pattern $signoff_text] { dict set signoff_references $clock $pin }
    set written_references {}
    foreach {match clock pin} [regexp -all -inline -- $pattern $text] { dict set written_references $clock $pin }
    if {![dict size $written_references]} {
        verdict 0 "$mode $corner the written constraints name no reference register"
        exit 1
    }
    dict for {clock pin} $written_references {
        if {![dict exists $signoff_references $clock]} {
            verdict 0 "$mode $corner sign-off names no reference register for $clock"
            exit 1
        }
        set text [string map [list "\{$pin\}" "\{[dict get $signoff_references $clock]\}"] $text]
        puts "handoff: $clock budgets counted from sign-off's [dict get $signoff_references $clock] in place of $pin"
    }
    set sdc [file rootname $sdc]_${corner}_signoff_references.sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
}
if {$loaded} { set loaded [load_view [file tail $netlist] [list read_verilog $netlist]] }
if {$loaded} { set loaded [load_view "$design linked" [list link_design $design]] }
if {$loaded} { set loaded [load_view [file tail $spef] [list read_spef $spef]] }
if {$loaded} { set loaded [load_view [file tail $sdc] [list read_sdc $sdc]] }
if {!$loaded} {
    verdict 0 "$mode $corner port slacks not compared, the views did not load"
    exit 1
}
verdict 1 "[file tail $sdc] loaded without warnings or errors, with [file tail $netlist], [file tail $spef] and the $corner cell and SRAM libraries"

# Sign-off's slacks at the ports, from its table of endpoints
# Each line gives an endpoint's worst path and where it starts. Output ports are endpoints, and input ports
# are the start of the endpoints whose worst path comes from them.
set tables [glob -nocomplain $::env(CHECK_SIGNOFF)/timing/$mode/${corner}_*/sta.tsv]
if {[llength $tables] != 1} {
    verdict 0 "$mode $corner port slacks not compared, [llength $tables] sign-off tables under $::env(CHECK_SIGNOFF)/timing/$mode"
    exit 1
}
set table [lindex $tables 0]
set channel [open $table]
set signoff {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side type output slack endpoint startpoint
    if {$output eq "1"} {
        dict lappend signoff [list $endpoint $side] [list $slack ""]
    } elseif {![string match */* $startpoint]} {
        dict lappend signoff [list $startpoint $side] [list $slack $endpoint]
    }
}
close $channel
if {![dict size $signoff]} {
    verdict 0 "$mode $corner port slacks not compared, no port lines in $table"
    exit 1
}

# Same paths in this session
set report $views/${design}_${mode}_${corner}_ports[expr {$substituted ? "_signoff_references" : ""}].txt
set channel [open $report w]
puts $channel [format "%-14s %-5s %11s %11s %8s" port check signoff_ns handoff_ns diff_pct]
set worst 0.0
set worst_port ""
set worst_ps 0.0
set misses 0
foreach key [lsort -dictionary [dict keys $signoff]] {
    lassign $key port side
    set reference ""
    set found ""
    foreach entry [dict get $signoff $key] {
        lassign $entry slack endpoint
        if {$endpoint eq ""} {
            set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
        } else {
            set paths [find_timing_paths -from [get_ports $port] -to [get_pins $endpoint] -path_delay $side]
        }
        foreach path $paths {
            set value [get_property $path slack]
            if {$found eq "" || $value < $found} { set found $value }
        }
        if {$reference eq "" || $slack < $reference} { set reference $slack }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst_ps [expr {max($worst_ps, [expr {$found eq "" ? 0 : 1000.0 * abs($found - $reference)}])}]
    if {$found eq ""} {
        incr misses
        puts "handoff:   $port $check has no path in the hand-off session"
        puts $channel [format "%-14s %-5s %11.4f %11s %8s" $port $check $reference none -]
        continue
    }
    set diff [expr {100.0 * abs($found - $reference) / max(abs($reference), 1e-6)}]
    if {$diff > $worst} {
        set worst $diff
        set worst_port "$port $check"
    }
    if {$diff > $tolerance_pct} {
        incr misses
        if {$misses <= 5} {
            puts [format "handoff:   %s %s %.4f ns against sign-off's %.4f ns, %.2f%% apart" $port $check $found $reference $diff]
        }
    }
    puts $channel [format "%-14s %-5s %11.4f %11.4f %8.2f" $port $check $reference $found $diff]
}
close $channel
set summary [format "%s %s port slacks within %.0f%% of sign-off's at %d of %d ports and checks (worst %.2f%%, %s, at most %.1f ps apart), table %s" \
    $mode $corner $tolerance_pct [expr {[dict size $signoff] - $misses}] [dict size $signoff] $worst $worst_port $worst_ps $report]
if {$substituted} {
    verdict [expr {!$misses}] "$summary, with sign-off's reference registers"
} else {
    puts "handoff: NOTE $summary, as written"
}
exit $status
