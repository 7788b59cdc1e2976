# Functional ECO on the routed block
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source $::env(PATCH_CONNECTIONS)
set db [ord::get_db]
set reports $build/reports
file mkdir $reports
lassign [split $routing_layers -] bottom_layer top_layer
proc um {value} { expr {double($value) / $::dbu} }

# Names as the database holds them, with the brackets of escaped names marked
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL" || $inst eq ""} { error "eco: no instance $name in the start database" }
    return $inst
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq ""} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}
proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read the patch netlist: its cells, each with its pins and nets
set channel [open $::env(PATCH_NETLIST)]
set text [regsub -all {/\*.*?\*/} [read $channel] {}]
close $channel
set patch_cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^)\s]+)\s*\)} $pins] {
        dict set connections $pin [string trimleft $net \\]
    }
    lappend patch_cells [string trimleft $name \\] $master $connections
}
set statements [regexp -all {;} [regsub -all {\n\s*(module|input|output|wire)\M[^;]*;} $text {}]]
if {$statements != [llength $patch_cells] / 3} {
    error "eco: the patch netlist holds [expr {$statements - [llength $patch_cells] / 3}] statements that are neither declarations nor cells"
}
puts "eco: [expr {[llength $patch_cells] / 3}] cells in the patch netlist $::env(PATCH_NETLIST)"

# Start cells, kept where they stand
set start_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_cells] cells in the start database"

# Free the rows and open the router's incremental mode. The first global route held back most of Metal2 and half
# of Metal3 to shorten the full detailed route; the ECO routes a few hundred nets, so every layer keeps the upper
# layers' reserve of 15% only.
remove_fillers
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.15
}
global_route -start_incremental

# Map the patch ports to the block's nets: inputs from register outputs, and the intercepted data pins
set nets {}
set touched {}
dict for {port register} $patch_inputs {
    set net [pin_net [find_inst $register] Q]
    dict set nets $port $net
    dict set touched [$net getName] $net
}
set intercepted {}
foreach {next patched register} $patch_intercepts {
    set pin [[find_inst $register] findITerm D]
    set old [$pin getNet]
    dict set nets $next $old
    dict set touched [$old getName] $old
    set new [odb::dbNet_create $block [db_name ${patch_prefix}_[string map {[ _ ] {}} $patched]]]
    $pin disconnect
    $pin connect $new
    dict set nets $patched $new
    lappend intercepted $register
}

# Create the cells, the registers as scan flops under their synthesized names
array set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_cells {}
set new_registers {}
foreach {name master connections} $patch_cells {
    if {[dict exists $patch_registers $name]} {
        if {![info exists scan_twin($master)]} { error "eco: register $name is a $master, which has no scan twin" }
        set inst [odb::dbInst_create $block [$db findMaster $scan_twin($master)] [db_name [dict get $patch_registers $name]]]
        lappend new_registers $inst
    } else {
        if {[string match *df* $master]} { error "eco: register $name has no name in the patched design" }
        set inst [odb::dbInst_create $block [$db findMaster $master] ${patch_prefix}_[string trim $name _]]
    }
    lappend new_cells $inst
    dict for {pin net_name} $connections {
        if {[dict exists $patch_registers $name] && $pin in {CLK RESET_B}} continue
        if {$net_name in {clk rst_n}} { error "eco: $name/$pin is on the patch's $net_name, which only registers may use" }
        if {![dict exists $nets $net_name]} {
            if {[dict exists $patch_inputs $net_name]} { error "eco: $net_name has no net" }
            set register_output ""
            foreach {from to} $patch_registers {
                if {[regsub {\$.*$} $from {}] eq $net_name} { set register_output [regsub {\$.*$} $to {}] }
            }
            set db_net [expr {$register_output ne "" ? [db_name $register_output] : "${patch_prefix}_net_[string trim $net_name _]"}]
            dict set nets $net_name [odb::dbNet_create $block $db_net]
        }
        [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
}
foreach {next patched register} $patch_intercepts {
    if {[driver_of [dict get $nets $patched]] eq ""} { error "eco: the patch does not drive $patched" }
}
puts "eco: [llength $new_cells] cells added, [llength $new_registers] of them registers"

# Keep every net that the patch reads within the kit's fan-out limit of 8. The patch's pins on a net that would
# exceed it move behind a new buffer, with as many of the net's farthest other pins as that needs.
set fanout_limit 8
set splits 0
foreach {port register} $patch_inputs {
    set net [dict get $nets $port]
    set sinks [loads_of $net]
    if {[llength $sinks] <= $fanout_limit} continue
    set ours {}
    set theirs {}
    foreach iterm $sinks {
        if {[$iterm getInst] in $new_cells} { lappend ours $iterm } else { lappend theirs $iterm }
    }
    lassign [center_of [[driver_of $net] getInst]] driver_x driver_y
    set theirs [lsort -decreasing -command [list apply {{x y a b} {
        lassign [center_of [$a getInst]] ax ay
        lassign [center_of [$b getInst]] bx by
        expr {(abs($ax - $x) + abs($ay - $y)) - (abs($bx - $x) + abs($by - $y))}
    }} $driver_x $driver_y] $theirs]
    set moving [concat $ours [lrange $theirs 0 [expr {[llength $theirs] - $fanout_limit}]]]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${patch_prefix}_fanout_$splits]
    set branch [odb::dbNet_create $block ${patch_prefix}_fanout_net_$splits]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $moving {
        $iterm disconnect
        $iterm connect $branch
    }
    lappend new_cells $buffer
    dict set nets ${patch_prefix}_fanout_net_$splits $branch
    puts "eco: [$net getName] keeps [llength [loads_of $net]] loads, [llength $moving] moved behind [$buffer getName]"
    incr splits
}

# Place each new cell at the mean of the cells that it connects to, the start cells held, and repeat until the
# new cells settle
proc neighbours_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
        if {[llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}
# Keep every aim out of the SRAMs and their halos. A cluster aimed at an SRAM is split across it by the legalizer,
# and its nets then crowd the channel at the SRAM's end.
set keepouts {}
set halo [expr {round($halo_um * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}]]
}
proc outside_keepouts {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
        set best [lindex [lsort -real -index 0 [lmap move $moves { list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move }]] 0]
        return [list [expr {$x + [lindex $best 1]}] [expr {$y + [lindex $best 2]}]]
    }
    return [list $x $y]
}
foreach inst $new_cells { set place($inst) {} }
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [neighbours_of $inst] {
            if {[info exists place($other)]} {
                if {$place($other) eq ""} continue
                lassign $place($other) x y
            } else {
                lassign [center_of $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} { set place($inst) [outside_keepouts [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $new_cells {
    if {$place($inst) eq ""} { error "eco: [$inst getName] has no placed neighbour" }
    lassign $place($inst) x y
    $inst setLocation [expr {round($x) - [[$inst getMaster] getWidth] / 2}] [expr {round($y) - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Cells that drive an intercepted data pin aim at its register, since they sit on its old path
set drivers {}
foreach {next patched register} $patch_intercepts {
    set driver [[driver_of [dict get $nets $patched]] getInst]
    set place($driver) [center_of [find_inst $register]]
    lappend drivers $driver
}
foreach inst $new_cells {
    lassign $place($inst) x y
    $inst setLocation [expr {round($x) - [[$inst getMaster] getWidth] / 2}] [expr {round($y) - [[$inst getMaster] getHeight] / 2}]
}

# Legalize the new cells alone, into the free sites: first the drivers of intercepted pins next to their registers,
# then the rest around them
foreach inst [$block getInsts] {
    if {$inst ni $drivers} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst $new_cells {
    $inst setPlacementStatus [expr {$inst in $drivers ? "LOCKED" : "PLACED"}]
}
detailed_placement
check_placement -verbose
set moved 0
set channel [open $reports/11_saturated_cells.txt w]
puts $channel "cell master aim_x_um aim_y_um x_um y_um"
foreach inst $new_cells {
    lassign $place($inst) x y
    lassign [center_of $inst] new_x new_y
    set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
    puts $channel [format "%s %s %.1f %.1f %.1f %.1f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] \
        [um $new_x] [um $new_y]]
}
close $channel
puts [format "eco: new cells legalized at most %.1f um from their aim" [um $moved]]

# Collect a tree's nets that drive the reference pin's kind of pin on flops, through buffers and inverters, at the
# reference's polarity. Repair puts inverter pairs into such trees.
proc repeater_of {inst} {
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} { return $kind }
    return ""
}
proc tree_leaves {reference pin} {
    set net [pin_net $reference $pin]
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set kind [repeater_of [$driver getInst]]
        if {$kind eq ""} break
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        set net [pin_net [$driver getInst] A]
    }
    set leaves {}
    set stack [list $net 0]
    while {[llength $stack]} {
        set stack [lassign $stack net polarity]
        set sinks 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set kind [repeater_of $inst]
            if {$kind ne ""} {
                set output ""
                foreach candidate [$inst getITerms] { if {[$candidate isOutputSignal]} { set output [$candidate getNet] } }
                if {$output ne "" && $output ne "NULL"} { lappend stack $output [expr {$kind eq "inv" ? !$polarity : $polarity}] }
            } elseif {[[$iterm getMTerm] getName] eq $pin && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks && $polarity == $inverted} { lappend leaves $net }
    }
    return $leaves
}

# Hang a register's pin on the nearest leaf within the kit's fan-out limit of 8
proc hang {inst pin leaves} {
    lassign [center_of $inst] x y
    set best ""
    foreach net $leaves {
        if {[llength [loads_of $net]] >= 8} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [center_of [$driver getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no leaf with room for [$inst getName]/$pin" }
    [$inst findITerm $pin] connect $best
    dict set ::touched [$best getName] $best
    return [expr {$best_distance / $::dbu}]
}
set reference [find_inst $patch_tree_reference]
foreach pin {CLK RESET_B SCE} {
    set leaves [tree_leaves $reference $pin]
    set farthest 0.0
    foreach inst $new_registers {
        set farthest [expr {max($farthest, [hang $inst $pin $leaves])}]
    }
    puts [format "eco: %s of %d registers on %d leaves of [$reference getName]'s tree, the farthest driver %.1f um away" \
        $pin [llength $new_registers] [llength $leaves] $farthest]
}

# Follow a scan chain from its input port to its output port, through the repeaters that repair put on the way
proc passes_on {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^sg13g2_(buf|inv|dlygate)\w*$} [[$inst getMaster] getName]]} { return "" }
    foreach output [$inst getITerms] { if {[$output isOutputSignal]} { return [$output getNet] } }
    return ""
}
proc reaches_chain {net index depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq "scan_out\[$index\]"} { return 1 } }
    foreach iterm [loads_of $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
        set next [passes_on $iterm]
        if {$depth > 0 && $next ne "" && [reaches_chain $next $index [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}
proc chain_of {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    for {set step 0} {$step < 1000000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} { return $flops }
        }
        set next ""
        foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops [$iterm getInst]
                set next [pin_net [$iterm getInst] Q]
                break
            }
        }
        if {$next eq ""} {
            foreach iterm [loads_of $net] {
                set onward [passes_on $iterm]
                if {$onward ne "" && [reaches_chain $onward $index 8]} { set next $onward; break }
            }
        }
        if {$next eq ""} { error "eco: scan chain $index stops at net [$net getName]" }
        set net $next
    }
    error "eco: scan chain $index does not end"
}

# Append each new register to the sample-clock chain whose last flop is nearest, of those that stay within three
# flops of the longest chain, so that the chains stay balanced to 1%. The new flops go in just ahead of the buffer
# that drives the chain's output port, so no functional load moves.
set chains {}
set lengths {}
for {set index 0} {$index <= $sample_chains} {incr index} {
    set flops [chain_of $index]
    lappend lengths [llength $flops]
    if {$index < $sample_chains} { dict set chains $index $flops }
}
set joining {}
set longest [tcl::mathfunc::max {*}[lrange $lengths 0 end-1]]
foreach inst $new_registers {
    lassign [center_of $inst] x y
    set best ""
    dict for {index flops} $chains {
        set joined [expr {[dict exists $joining $index] ? [llength [dict get $joining $index]] : 0}]
        if {[lindex $lengths $index] + $joined >= $longest + 3} continue
        lassign [center_of [lindex $flops end]] end_x end_y
        set distance [expr {abs($end_x - $x) + abs($end_y - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $index; set best_distance $distance }
    }
    dict lappend joining $best $inst
}
dict for {index group} $joining {
    set port_driver [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$port_driver eq "" || [repeater_of [$port_driver getInst]] ne "buf"} { error "eco: scan_out\[$index\] has no buffer" }
    set exit [[$port_driver getInst] findITerm A]
    set tail [$exit getNet]
    set last [lindex [dict get $chains $index] end]
    set order {}
    while {[llength $group]} {
        lassign [center_of $last] x y
        set group [lsort -command [list apply {{x y a b} {
            lassign [center_of $a] ax ay
            lassign [center_of $b] bx by
            expr {(abs($ax - $x) + abs($ay - $y)) - (abs($bx - $x) + abs($by - $y))}
        }} $x $y] $group]
        set group [lassign $group next]
        lappend order $next
        set last $next
    }
    set previous $tail
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [pin_net $inst Q]
    }
    $exit disconnect
    $exit connect $previous
    dict set touched [$tail getName] $tail
    dict set touched [$previous getName] $previous
    lset lengths $index [expr {[lindex $lengths $index] + [llength $order]}]
    puts "eco: [llength $order] registers appended to scan chain $index"
}

# Write the chain list with the new lengths
set report [open $build/scan_chains.txt w]
for {set index 0} {$index <= $sample_chains} {incr index} {
    set line [format "scan: chain %d on %-8s %5d flops" $index [expr {$index < $sample_chains ? "clk" : "ring_clk"}] \
        [llength [chain_of $index]]]
    puts $line
    puts $report $line
    if {[llength [chain_of $index]] != [lindex $lengths $index]} { error "eco: scan chain $index has the wrong length" }
}
close $report

# Take the old wires off every net whose pins changed, and route them and the new nets
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire; incr rerouted }
}
puts "eco: $rerouted routed nets of the start database to route again, [llength [dict keys $nets]] patch nets"
file delete -force $reports/11_saturated_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/11_saturated_congestion.rpt
set overflow [report_overflow $reports/11_saturated_congestion.rpt]
puts "route: global route overflow $overflow"
if {$overflow} { error "route: global route overflows by $overflow tracks, see $reports/11_saturated_congestion.rpt" }
file delete -force $reports/11_saturated_drc.rpt
detailed_route -output_drc $reports/11_saturated_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
set markers 0
if {[file exists $reports/11_saturated_drc.rpt]} {
    set channel [open $reports/11_saturated_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers markers left by the router"
if {$markers} { error "route: the ECO route left $markers markers, see $reports/11_saturated_drc.rpt" }

# Fill the rows again and check the supplies and antennas
filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/11_saturated_antenna.txt]
puts "antenna: $antennas nets break the antenna rules"
if {$antennas} { error "antenna: $antennas nets break the antenna rules after the ECO route" }
check_supplies

# Nothing of the start may have moved; the start cells stay locked through the timing ECO
set moved_cells 0
dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { error "eco: start cell $name is gone" }
    if {[$inst getLocation] ne [lindex $start 0]} { incr moved_cells }
}
puts "eco: $moved_cells start cells moved"
if {$moved_cells} { error "eco: $moved_cells start cells moved" }

save_stage 11_saturated
