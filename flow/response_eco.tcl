# Response reset ECO on the routed block
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
file mkdir $reports
lassign [split $routing_layers -] bottom_layer top_layer
proc um {value} { expr {double($value) / $::dbu} }
proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# Start: every cell with its master and place, the fill included, for the check at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] cells in the start database"

# Find the refusal register and its reset net
set registers {}
foreach inst [$block getInsts] {
    if {[string match {u_registers.response_refused$*} [$inst getName]]} { lappend registers $inst }
}
if {[llength $registers] != 1} { error "eco: [llength $registers] cells hold the response's refusal, not one" }
set register [lindex $registers 0]
set reset_pin [$register findITerm RESET_B]
set reset_net [$reset_pin getNet]
if {$reset_net eq "NULL" || $reset_net eq ""} { error "eco: [$register getName]/RESET_B is not connected" }
puts "eco: [$register getName] ([[$register getMaster] getName]) takes its reset from [$reset_net getName]"

# Collect the logic-one nets: tie-high outputs and the buffers behind them, the spare clusters' ties left to the
# spares
set ones [dict create]
set queue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL" || $net eq ""} continue
    lappend queue $net
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $ones [$net getName]]} continue
    dict set ones [$net getName] $net
    foreach iterm [loads_of $net] {
        if {![regexp {^sg13g2_buf_\d+$} [[[$iterm getInst] getMaster] getName]]} continue
        set next [[[$iterm getInst] findITerm X] getNet]
        if {$next ne "NULL" && $next ne ""} { lappend queue $next }
    }
}
if {[dict exists $ones [$reset_net getName]]} { error "eco: [$register getName] has no reset already" }
puts "eco: [dict size $ones] logic-one nets"

# Choose the nearest logic-one net with room for one more load under the kit's fan-out limit of 8
set fanout_limit 8
set aim [center_of $register]
set best ""
dict for {name net} $ones {
    if {[$net isSpecial] || [llength [loads_of $net]] >= $fanout_limit} continue
    foreach iterm [$net getITerms] {
        set gap [distance $aim [center_of [$iterm getInst]]]
        if {$best eq "" || $gap < $best_gap} { set best $net; set best_gap $gap }
    }
}
if {$best eq ""} { error "eco: no logic-one net has room for the reset pin" }
puts [format "eco: %s/RESET_B moves from %s to %s, whose nearest pin is %.1f um away" [$register getName] \
    [$reset_net getName] [$best getName] [um $best_gap]]

# Move the reset pin to the logic-one net
$reset_pin disconnect
$reset_pin connect $best
set touched [dict create [$reset_net getName] $reset_net [$best getName] $best]

# Wiring of every net before the route, to find any that the router moves besides the changed ones
set wiring [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { dict set wiring [$net getName] [list [$wire getLength] [$wire length]] }
}

# Hold the wiring of every other net near the change. The detailed router moves neighbouring wires to make room
# for new ones, and takes special wiring as fixed, so each such net lends its shapes to special wires for the
# route and takes its own wire back afterwards.
set hold_um 40.0
set window [expr {round($hold_um * $dbu)}]
set area {}
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set area [expr {$area eq "" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] :
            [list [expr {min([lindex $area 0], [$box xMin])}] [expr {min([lindex $area 1], [$box yMin])}] \
                  [expr {max([lindex $area 2], [$box xMax])}] [expr {max([lindex $area 3], [$box yMax])}]]}]
    }
}
lassign $area area_x0 area_y0 area_x1 area_y1
set held [dict create]
set shape [odb::dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set box [$wire getBBox]
    if {[$box xMax] < $area_x0 - $window || [$box xMin] > $area_x1 + $window ||
        [$box yMax] < $area_y0 - $window || [$box yMin] > $area_y1 + $window} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire]
}
odb::delete_dbWireShapeItr $shapes
puts "route: [dict size $held] other nets within $hold_um um of the change held as special wiring"

# Reroute the changed nets alone, on the signal layers, with the rows and the fill as they are
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.15
}
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
# Clear the first global route's markers, so that the congestion report holds this route's alone
set stale [$block findMarkerCategory "Global route"]
if {$stale ne "NULL" && $stale ne ""} { odb::dbMarkerCategory_destroy $stale }
file delete -force $reports/11_response_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/11_response_congestion.rpt
set overflow [report_overflow $reports/11_response_congestion.rpt]
puts "route: global route overflow $overflow"
if {$overflow} { error "route: global route overflows by $overflow tracks" }
file delete -force $reports/11_response_drc.rpt
detailed_route -output_drc $reports/11_response_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
set markers 0
if {[file exists $reports/11_response_drc.rpt]} {
    set drc [open $reports/11_response_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "route: $markers markers left by the router"
if {$markers} { error "route: the metal change left $markers markers" }

# Give the held nets their own wiring back
dict for {name entry} $held {
    lassign $entry net wire
    odb::dbNet_destroySWires $net
    $net clearSpecial
    $wire attach $net
}
set antennas [check_antennas -report_file $reports/11_response_antenna.txt]
puts "antenna: $antennas nets break the antenna rules"
if {$antennas} { error "antenna: $antennas nets break the antenna rules after the metal change" }
check_supplies

# List the nets that the router moved to make room for the changed ones
set moved_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || ![dict exists $wiring $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq "" || [list [$wire getLength] [$wire length]] ne [dict get $wiring $name]} {
        lappend moved_nets $name
    }
}
set channel [open $reports/11_response_moved_nets.txt w]
foreach name $moved_nets { puts $channel $name }
close $channel
puts "route: [llength $moved_nets] other nets rerouted by the router, listed in $reports/11_response_moved_nets.txt"

# Check the base layers: the same cells, masters, places and orientations, fill included
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { incr changed; puts "eco: cell $name is new"; continue }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
        puts "eco: cell $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { incr changed }
puts "eco: $changed cells added, removed, moved or resized"
if {$changed} { error "eco: the change is not metal-only" }

# Write the changed nets with their routed length
set channel [open $reports/11_response_nets.txt w]
puts $channel "net pins length_um"
dict for {name net} $touched {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" || $wire eq "" ? 0 : [um [$wire getLength]]}]
    puts $channel [format "%s %d %.1f" $name [llength [$net getITerms]] $length]
    puts [format "eco: %s has %d pins and %.1f um of wire" $name [llength [$net getITerms]] $length]
}
close $channel

save_stage 11_response
