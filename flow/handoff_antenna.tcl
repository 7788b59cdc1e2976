# Antenna figures of the abstract's pins
source [file join [file dirname [info script]] settings.tcl]
set out $::env(HANDOFF_DIR)
set lef $out/$design.lef
read_db $::env(FLOW_FROM)
set block [ord::get_db_block]

# Largest area of a list of {area layer} pairs, or empty if there is none
proc largest_area {pairs} {
    set largest ""
    foreach pair $pairs {
        set area [lindex $pair 0]
        if {$largest eq "" || $area > $largest} { set largest $area }
    }
    return $largest
}

# Gate and diffusion areas on each signal pin's net
# A pin counts the gates of every cell and SRAM input on its net, and the diffusion of the driver and of any
# antenna diode. A figure that the cell or SRAM LEF lacks stops the script, because the abstract would then
# understate the pin.
set figures {}
set missing 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        puts "handoff: FAIL $name has no net"
        incr missing
        continue
    }
    set gate 0.0
    set diffusion 0.0
    set drivers 0
    set diodes 0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set master [[$iterm getInst] getMaster]
        set where "[[$iterm getInst] getName]/[$mterm getName] ([$master getName])"
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            set area [largest_area [$mterm getDiffArea]]
            if {$area eq ""} {
                puts "handoff: FAIL $name reaches the diode $where, which has no diffusion area"
                incr missing
                continue
            }
            set diffusion [expr {$diffusion + $area}]
            incr diodes
        } elseif {[$mterm getIoType] eq "INPUT"} {
            set area ""
            if {[$mterm hasDefaultAntennaModel]} {
                set area [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]
            }
            if {$area eq ""} {
                puts "handoff: FAIL $name reaches $where, which has no gate area"
                incr missing
                continue
            }
            set gate [expr {$gate + $area}]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set area [largest_area [$mterm getDiffArea]]
            if {$area eq ""} {
                puts "handoff: FAIL $name is driven by $where, which has no diffusion area"
                incr missing
                continue
            }
            set diffusion [expr {$diffusion + $area}]
            incr drivers
        } else {
            puts "handoff: FAIL $name reaches $where, whose direction [$mterm getIoType] is not handled"
            incr missing
        }
    }
    set direction [$bterm getIoType]
    if {$direction eq "INPUT" && $gate == 0.0} {
        puts "handoff: FAIL input $name reaches no gate"
        incr missing
    }
    if {$direction eq "OUTPUT" && $drivers != 1} {
        puts "handoff: FAIL output $name has $drivers drivers"
        incr missing
    }
    dict set figures $name [list $direction $gate $diffusion $diodes]
}

# Rewrite the antenna lines of each signal pin
# The areas go in place of any gate or diffusion area that the abstract writer gave, ahead of its ratio lines.
# Partial metal and cut areas inside the block stay as written.
set channel [open $lef]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set result {}
set section {}
set pin ""
set written {}
set changed {}
foreach line $lines {
    if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set section [list $line]
        continue
    }
    if {$pin eq ""} {
        lappend result $line
        continue
    }
    lappend section $line
    if {[string trim $line] ne "END $pin"} continue

    if {![dict exists $figures $pin]} {
        if {![regexp {USE (POWER|GROUND)} [join $section \n]]} {
            puts "handoff: FAIL the abstract's pin $pin has no signal pin in the database"
            incr missing
        }
        lappend result {*}$section
        set pin ""
        continue
    }
    lassign [dict get $figures $pin] - gate diffusion
    set kept {}
    set old_gate 0.0
    set old_diffusion 0.0
    set anchor -1
    foreach entry $section {
        if {[regexp {^\s+ANTENNAGATEAREA\s+([-0-9.eE+]+)} $entry -> value]} {
            set old_gate [expr {max($old_gate, $value)}]
            continue
        }
        if {[regexp {^\s+ANTENNADIFFAREA\s+([-0-9.eE+]+)} $entry -> value]} {
            set old_diffusion [expr {max($old_diffusion, $value)}]
            continue
        }
        if {[regexp {^\s+ANTENNAMODEL\s} $entry]} continue
        lappend kept $entry
        if {[regexp {^\s+(USE|ANTENNAPARTIAL\S*)\s} $entry]} {
            set anchor [expr {[llength $kept] - 1}]
        }
    }
    if {$anchor < 0} {
        puts "handoff: FAIL the abstract's pin $pin has no USE line to place its figures after"
        incr missing
    }
    set figure_lines {}
    if {$diffusion > 0.0} {
        lappend figure_lines [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    }
    lappend figure_lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f ;" $gate]
    lappend result {*}[linsert $kept [expr {$anchor + 1}] {*}$figure_lines]
    dict set written $pin 1
    if {abs($old_gate - $gate) > 1e-4 || abs($old_diffusion - $diffusion) > 1e-4} {
        lappend changed [format "%s (gate %.4f to %.4f, diffusion %.4f to %.4f)" $pin $old_gate $gate $old_diffusion $diffusion]
    }
    set pin ""
}
if {$pin ne ""} {
    puts "handoff: FAIL the abstract's pin $pin has no END line"
    incr missing
}
dict for {name values} $figures {
    if {![dict exists $written $name]} {
        puts "handoff: FAIL signal pin $name is missing from the abstract"
        incr missing
    }
}
if {$missing} {
    puts "handoff: FAIL $missing pins lack a figure or a match, $lef left as written"
    exit 1
}
set channel [open $lef.new w]
puts $channel [join $result \n]
close $channel
file rename -force $lef.new $lef

# Summary
set inputs [dict filter $figures script {name values} { expr {[lindex $values 0] eq "INPUT"} }]
set outputs [dict filter $figures script {name values} { expr {[lindex $values 0] eq "OUTPUT"} }]
set input_gates [lmap values [dict values $inputs] { lindex $values 1 }]
set output_diffusions [lmap values [dict values $outputs] { lindex $values 2 }]
set output_gates [lmap values [dict values $outputs] { lindex $values 1 }]
set diode_count [tcl::mathop::+ 0 {*}[lmap values [dict values $figures] { lindex $values 3 }]]
puts [format "handoff: antenna figures on %d signal pins of %s" [dict size $figures] $lef]
puts [format "handoff: %d inputs, gate area %.4f to %.4f um2" [dict size $inputs] \
    [tcl::mathfunc::min {*}$input_gates] [tcl::mathfunc::max {*}$input_gates]]
puts [format "handoff: %d outputs, diffusion area %.4f to %.4f um2, gate area %.4f to %.4f um2" [dict size $outputs] \
    [tcl::mathfunc::min {*}$output_diffusions] [tcl::mathfunc::max {*}$output_diffusions] \
    [tcl::mathfunc::min {*}$output_gates] [tcl::mathfunc::max {*}$output_gates]]
puts "handoff: $diode_count antenna diodes on the pins' nets"
puts "handoff: [llength $changed] pins differ from the abstract writer's own figures"
foreach entry [lrange $changed 0 9] {
    puts "handoff:   $entry"
}
