# Scan chains, stitched by location after global placement
source [file join [file dirname [info script]] open.tcl]
set db [ord::get_db]

# The net's driver, as port or pin and its object
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    return {none {}}
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "none"} { return "" }
        if {$kind eq "port"} { return [$driver getName] }
        set inst [$driver getInst]
        set net NULL
        foreach input {CLK A} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL" && $pin ne ""} { set net [$pin getNet]; break }
        }
    }
    return ""
}

# Give spare flops, which come with SCE and Q open, the scan enable and an output net as the scan swap does
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$inst findITerm Q] getNet] ne "NULL"} continue
    [$inst findITerm Q] connect [odb::dbNet_create $block [$inst getName]_scan_q]
    if {[[$inst findITerm SCE] getNet] eq "NULL"} { [$inst findITerm SCE] connect [[$block findBTerm scan_en] getNet] }
    incr spare_flops
}
if {$spare_flops} { puts "scan: $spare_flops spare flops given the scan enable and an output net" }

# Scan flops by clock domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} { error "scan: [$inst getName] is clocked by '$port'" }
    dict lappend domains $port $inst
}

# A synchronizer's first stage: named meta, or its data comes from a port, a constant or another domain, and it
# drives one flop
set domain_of {}
dict for {port flops} $domains { foreach flop $flops { dict set domain_of $flop $port } }
proc first_stage_follower {flop} {
    global domain_of
    set q [[$flop findITerm Q] getNet]
    set loads [lmap iterm [$q getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 2} { return "" }

    # Look through a buffer that timing-driven placement put between the stages
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {$inst eq $flop || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL"} { return "" }
        set beyond [lmap pin [$out getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
        if {[llength $beyond] != 1} { return "" }
        set loads [lreplace $loads [lsearch -exact $loads $iterm] [lsearch -exact $loads $iterm] [lindex $beyond 0]]
    }
    set next ""
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {$inst eq $flop} continue
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of $inst]} { set next $inst }
    }
    if {$next eq ""} { return "" }
    if {[regexp {(^|\.)meta(\$|\\?\[|$)} [$flop getName]]} { return $next }
    lassign [driver_of [[$flop findITerm D] getNet]] kind driver
    while {$kind eq "pin" && [regexp {^sg13g2_(buf|inv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
        lassign [driver_of [[[$driver getInst] findITerm A] getNet]] kind driver
    }
    if {$kind eq "none"} { return "" }
    if {$kind eq "port"} { return $next }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} { return $next }
    if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $flop]} { return $next }
    return ""
}

# Units to chain: single flops, and synchronizer stages that stay together in order
proc units_of {flops} {
    set follows {}
    foreach flop $flops {
        set next [first_stage_follower $flop]
        if {$next ne ""} { dict set follows $flop $next }
    }
    incr ::first_stages [dict size $follows]
    set inner [dict values $follows]
    set units {}
    foreach flop $flops {
        if {$flop in $inner} continue
        set unit [list $flop]
        while {[dict exists $follows [lindex $unit end]]} { lappend unit [dict get $follows [lindex $unit end]] }
        lassign [[lindex $unit 0] getLocation] x y
        lappend units [list $x $y $unit]
    }
    return $units
}

# Order units in a strip: north along its west half, then south along its east half, in rows of a few cells
proc strip_order {units} {
    set units [lsort -integer -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set band [expr {8 * [[[lindex [$::block getRows] 0] getSite] getHeight]}]
    set order {}
    foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] direction {1 -1} {
        set rows {}
        foreach unit $part { dict lappend rows [expr {$direction * ([lindex $unit 1] / $band)}] $unit }
        set flip 0
        foreach key [lsort -integer [dict keys $rows]] {
            set row [lsort -integer -index 0 [dict get $rows $key]]
            if {$flip} { set row [lreverse $row] }
            lappend order {*}$row
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# Split units into chains of nearly equal length, as strips from west to east
proc chains_of {units count} {
    set total 0
    foreach unit $units { incr total [llength [lindex $unit 2]] }
    set chains {}
    set strip {}
    set length 0
    foreach unit [lsort -integer -index 0 $units] {
        lappend strip $unit
        incr length [llength [lindex $unit 2]]
        if {[llength $chains] < $count - 1 && $length * $count >= $total * ([llength $chains] + 1)} {
            lappend chains [strip_order $strip]
            set strip {}
        }
    }
    lappend chains [strip_order $strip]
    return $chains
}

# Move a pin to another net
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Stitch one chain from its scan input port, and drive its scan output port through a buffer in place of the tie
proc stitch {index units} {
    global block db
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    foreach unit $units {
        foreach flop [lindex $unit 2] {
            move_pin [$flop findITerm SCD] $net
            set net [[$flop findITerm Q] getNet]
            incr length
        }
    }
    set last [lindex $units end 2 end]
    if {[regexp {(^|\.)meta(\$|\\?\[|$)} [$last getName]]} { error "scan: chain $index would end on the first stage [$last getName]" }
    set out [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach pin [$tie getITerms] {
            if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_out_${index}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    lassign [[lindex $units end 2 end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $length
}

# Chains 0 to 7 on the sample clock, chain 8 on the ring clock
set first_stages 0
set lengths {}
set index 0
foreach chain [chains_of [units_of [dict get $domains clk]] $sample_chains] {
    lappend lengths [stitch $index $chain]
    incr index
}
lappend lengths [stitch $index [strip_order [units_of [dict get $domains ring_clk]]]]
set report [open $build/scan_chains.txt w]
for {set index 0} {$index < [llength $lengths]} {incr index} {
    set line [format "scan: chain %d on %-8s %5d flops" $index [expr {$index < $sample_chains ? "clk" : "ring_clk"}] [lindex $lengths $index]]
    puts $line
    puts $report $line
}
close $report
puts "scan: $first_stages synchronizer first stages chained just ahead of their second stage"
set sample_lengths [lrange $lengths 0 end-1]
puts [format "scan: sample chains from %d to %d flops" [tcl::mathfunc::min {*}$sample_lengths] [tcl::mathfunc::max {*}$sample_lengths]]

# Split a set of pins into groups of at most fanout, by halving the longer side of their spread
proc split_groups {sinks fanout} {
    if {[llength $sinks] <= $fanout} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
    set cut [expr {(($groups + 1) / 2) * $fanout}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] [split_groups [lrange $sorted $cut end] $fanout]
}

# Take down any buffers that placement put on the scan enable, keeping every leaf's polarity
set enable [[$block findBTerm scan_en] getNet]
set leaves {}
set stack [list $enable 0]
set removed 0
while {[llength $stack]} {
    set stack [lassign $stack net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
            set output [[lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0] getNet]
            lappend stack $output [expr {$kind eq "inv" ? !$inverted : $inverted}]
            lappend doomed $inst $output
        } else {
            if {$inverted} { error "scan: [$inst getName] sees the scan enable inverted" }
            lappend leaves $iterm
        }
    }
}
if {[info exists doomed]} {
    foreach {inst net} $doomed {
        odb::dbInst_destroy $inst
        incr removed
    }
    foreach {inst net} $doomed { if {[$net isValid]} { odb::dbNet_destroy $net } }
}
foreach iterm $leaves { move_pin $iterm $enable }
puts "scan: scan_en has [llength $leaves] loads, $removed placement buffers taken off"

# Buffer tree on the scan enable, level by level from the leaves, within the fan-out limit of the kit's Liberty
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
set sinks {}
foreach iterm [$enable getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
}
set level 0
set buffers 0
while {[llength $sinks] > $scan_enable_fanout} {
    set next {}
    set group_index 0
    foreach group [split_groups $sinks $scan_enable_fanout] {
        set name scan_enable_${level}_$group_index
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] ${name}_buffer]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            move_pin [lindex $sink 0] $net
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        $input connect $enable
        lappend next [list $input $x $y]
        incr group_index
        incr buffers
    }
    set sinks $next
    incr level
}
puts "scan: scan_en drives $buffers buffers in $level levels"
global_connect

# Legalize the new buffers
detailed_placement

# Stop on a gap in the constraints or an open supply pin
check_constrained $build/7_scan_stitch.check_setup.txt
check_supplies
save_stage 7_scan_stitch
write_verilog $build/7_scan_stitch.v
