# Sample clock insertion delay and skew
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(CHECK_CORNER)
set insertion_limit_ns $::env(CHECK_INSERTION_NS)
set skew_limit_ns $::env(CHECK_SKEW_NS)
puts "clock: $::env(CHECK_DEF) at the $corner corner"

# Views of one corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set libs [expr {$corner eq "fast" ? [concat $fast_lib $macro_fast_libs] : [concat $slow_lib $macro_slow_libs]}]
foreach lib $libs {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Constraints with the tree built, and wires from the parasitics given or from the placement
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    read_spef $spef
    puts "clock: wires from $spef"
} else {
    if {[llength $clock_wire_layers]} {
        set_wire_rc -clock -layers $clock_wire_layers
        puts "clock: clock wires estimated on $clock_wire_layers, as the clock stage prices them"
    }
    estimate_parasitics -placement
    puts "clock: wires estimated from the placement"
}

# Measure the tree without the OCV derates, which belong to the timing checks and not to the insertion delay
unset_timing_derate

# Clock pins of the sample clock's registers and SRAMs
set sinks [dict create]
set macro_pins 0
foreach pin [all_registers -clock clk -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
            set name [$inst getName]/[[$iterm getMTerm] getName]
            dict set sinks $name [get_pins $name]
            incr macro_pins
        }
    }
}
puts "clock: [dict size $sinks] clock pins, $macro_pins of them on SRAMs"

# Latest rising arrival at each sink
set earliest 1e9
set latest -1e9
set unclocked 0
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        incr unclocked
        continue
    }
    if {$arrival < $earliest} { set earliest $arrival; set earliest_pin $name }
    if {$arrival > $latest} { set latest $arrival; set latest_pin $name }
}
if {$unclocked || $latest < $earliest} {
    puts "clock: FAIL $unclocked clock pins have no arrival"
    exit 1
}
set skew [expr {$latest - $earliest}]
puts [format "clock: earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "clock: latest %.3f ns at %s" $latest $latest_pin]

# Verdicts
set failures 0
foreach {name value limit} [list insertion $latest $insertion_limit_ns skew $skew $skew_limit_ns] {
    set ok [expr {$value <= $limit}]
    if {!$ok} { incr failures }
    puts [format "clock: %s %-9s %.3f ns at the %s corner, limit %.3f ns" [expr {$ok ? "PASS" : "FAIL"}] $name $value $corner $limit]
}
exit [expr {$failures ? 1 : 0}]
