# Metal-only change on the spare cells of the routed block
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set db [ord::get_db]
set reports $build/reports
file mkdir $reports
lassign [split $routing_layers -] bottom_layer top_layer
proc um {value} { expr {double($value) / $::dbu} }

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} { return "" }
            return $net
        }
    }
    return ""
}
proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc register_pin {pattern pin} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} { error "eco: $pattern names [llength $cells] cells, not one" }
    set inst [sta::sta_to_db_inst [lindex $cells 0]]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq ""} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}
source $::env(METAL_ECO_CONNECTIONS)

# Start: every cell with its master and place, the fill included, for the check at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] cells in the start database"

# Taps, each one net or copies of it
set signals [dict create]
dict for {name query} $eco_taps {
    set nets [eval $query]
    dict set signals $name $nets
    puts "eco: tap $name on [join [lmap net $nets { $net getName }] {, }]"
}

# A spare is free while its output drives nothing
proc free_spares {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[string match *sdf* $master]} {
            if {[[[$inst findITerm D] getNet] getName] ni $::tie_net_names} continue
        } elseif {[output_of $inst] ne ""} continue
        lappend found $inst
    }
    return $found
}
set tie_net_names {}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_tie(high|low)_\d+_net$} [$net getName]]} { lappend tie_net_names [$net getName] }
}
proc cluster_of {inst} {
    regexp {^spare_(\d+)_} [$inst getName] -> index
    return $index
}
proc tie_net {cluster value} {
    foreach name $::tie_net_names {
        if {![regexp "^spare_${cluster}_tie${value}_\\d+_net$" $name]} continue
        set net [$::block findNet $name]
        if {[llength [$net getITerms]] - 1 < $::spare_tie_fanout} { return $net }
    }
    error "eco: cluster $cluster has no $value tie with room"
}
proc signal_place {name} {
    if {[dict exists $::placed $name]} { return [center_of [dict get $::placed $name]] }
    set driver [driver_of [lindex [dict get $::signals $name] 0]]
    return [center_of [$driver getInst]]
}
proc nearest_copy {name point} {
    set best ""
    foreach net [dict get $::signals $name] {
        set gap [distance $point [center_of [[driver_of $net] getInst]]]
        if {$best eq "" || $gap < $best_gap} { set best $net; set best_gap $gap }
    }
    return $best
}
set spare_tie_fanout 8

# Map each gate on the nearest free spare of its kind to the mean of its inputs' drivers, take its pins off the
# ties and connect them
set touched [dict create]
set placed [dict create]
set used {}
set channel [open $reports/11_gain_clip_map.txt w]
puts $channel "gate spare master cluster pin net"
foreach {name master pins} $eco_gates {
    set points {}
    dict for {pin signal} $pins {
        if {$signal ni {high low}} { lappend points [signal_place $signal] }
    }
    set aim [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
    set best ""
    foreach inst [free_spares $master] {
        if {$inst in $used || [$inst getName] in $metal_eco_skip} continue
        set gap [distance $aim [center_of $inst]]
        if {$best eq "" || $gap < $best_gap} { set best $inst; set best_gap $gap }
    }
    if {$best eq ""} { error "eco: no free $master for $name" }
    lappend used $best
    dict set placed $name $best
    set cluster [cluster_of $best]
    $best setDoNotTouch 0
    dict for {pin signal} $pins {
        set iterm [$best findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL" && $old ne ""} { dict set touched [$old getName] $old }
        $iterm disconnect
        if {$signal in {high low}} {
            set net [tie_net $cluster $signal]
        } elseif {[dict exists $placed $signal]} {
            set net [output_of [dict get $placed $signal]]
        } else {
            set net [nearest_copy $signal [center_of $best]]
        }
        $iterm connect $net
        dict set touched [$net getName] $net
        puts $channel "$name [$best getName] $master $cluster $pin [$net getName]"
    }
    set output ""
    foreach iterm [$best getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
    set net [odb::dbNet_create $block eco_gain_clip_$name]
    $output connect $net
    dict set touched [$net getName] $net
    dict set signals $name [list $net]
    puts $channel "$name [$best getName] $master $cluster [[$output getMTerm] getName] [$net getName]"
    puts [format "eco: %s on %s in cluster %s, %.1f um from its inputs' mean" $name [$best getName] $cluster [um $best_gap]]
}

# The event register: the nearest free spare flip-flop takes the event at D, and its output, which already
# carries its scan link, takes the loads
lassign $eco_register name source output_name
set aim [center_of [dict get $placed $source]]
set best ""
foreach inst [free_spares sg13g2_sdfrbpq_1] {
    if {[$inst getName] in $metal_eco_skip} continue
    set gap [distance $aim [center_of $inst]]
    if {$best eq "" || $gap < $best_gap} { set best $inst; set best_gap $gap }
}
if {$best eq ""} { error "eco: no free spare flip-flop for $name" }
$best setDoNotTouch 0
set iterm [$best findITerm D]
dict set touched [[$iterm getNet] getName] [$iterm getNet]
$iterm disconnect
$iterm connect [output_of [dict get $placed $source]]
set register_net [[$best findITerm Q] getNet]
$register_net rename $output_name
dict set touched [$register_net getName] $register_net
dict set placed $name $best
puts $channel "$name [$best getName] sg13g2_sdfrbpq_1 [cluster_of $best] D [[$iterm getNet] getName]"
puts $channel "$name [$best getName] sg13g2_sdfrbpq_1 [cluster_of $best] Q [$register_net getName]"
puts [format "eco: %s on %s in cluster %s, %.1f um from %s" $name [$best getName] [cluster_of $best] [um $best_gap] $source]
foreach {pattern pin signal} [concat {*}$eco_loads] {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} { error "eco: $pattern names [llength $cells] cells, not one" }
    set inst [sta::sta_to_db_inst [lindex $cells 0]]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    $iterm disconnect
    $iterm connect [[[dict get $placed $signal] findITerm Q] getNet]
    puts $channel "load [$inst getName] [[$inst getMaster] getName] - $pin [[$iterm getNet] getName] (was [$old getName])"
    puts "eco: [$inst getName]/$pin moved from [$old getName] to [[$iterm getNet] getName]"
}
close $channel
foreach inst [dict values $placed] { $inst setDoNotTouch 1 }

# Wiring of every net before the route, to find any that the router moves besides the changed ones
set wiring [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { dict set wiring [$net getName] [list [$wire getLength] [$wire length]] }
}

# Hold the wiring of every other net near the change. The detailed router moves neighbouring wires to make room
# for new ones, and takes special wiring as fixed, so each such net lends its shapes to special wires for the
# route and takes its own wire back afterwards.
set window [expr {round($metal_eco_hold_um * $dbu)}]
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
puts "route: [dict size $held] other nets within $metal_eco_hold_um um of the change held as special wiring"

# Reroute the changed nets alone, on the signal layers, with the rows and the fill as they are
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.15
}
global_route -start_incremental
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire; incr rerouted }
}
puts "eco: [dict size $touched] nets changed, $rerouted of them routed in 2.2"
file delete -force $reports/11_gain_clip_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/11_gain_clip_congestion.rpt
set overflow [report_overflow $reports/11_gain_clip_congestion.rpt]
puts "route: global route overflow $overflow"
if {$overflow} { error "route: global route overflows by $overflow tracks" }
file delete -force $reports/11_gain_clip_drc.rpt
detailed_route -output_drc $reports/11_gain_clip_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
set markers 0
if {[file exists $reports/11_gain_clip_drc.rpt]} {
    set drc [open $reports/11_gain_clip_drc.rpt]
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
set antennas [check_antennas -report_file $reports/11_gain_clip_antenna.txt]
puts "antenna: $antennas nets break the antenna rules"
if {$antennas} { error "antenna: $antennas nets break the antenna rules after the metal change" }
check_supplies

# Nets that the router moved to make room for the changed ones
set moved_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || ![dict exists $wiring $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq "" || [list [$wire getLength] [$wire length]] ne [dict get $wiring $name]} {
        lappend moved_nets $name
    }
}
set channel [open $reports/11_gain_clip_moved_nets.txt w]
foreach name $moved_nets { puts $channel $name }
close $channel
puts "route: [llength $moved_nets] other nets rerouted by the router, listed in $reports/11_gain_clip_moved_nets.txt"

# Base layers: the same cells, masters, places and orientations, fill included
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

# New and changed nets with their routed length
set channel [open $reports/11_gain_clip_nets.txt w]
puts $channel "net pins length_um"
dict for {name net} $touched {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" || $wire eq "" ? 0 : [um [$wire getLength]]}]
    puts $channel [format "%s %d %.1f" $name [llength [$net getITerms]] $length]
}
close $channel

# Spares left in each region, by kind, with the regions that the spare stage gave the clusters
set region_of [dict create]
set listing [open $::env(METAL_ECO_SPARES)]
foreach line [lrange [split [read $listing] \n] 1 end] {
    if {[llength $line] == 6} { dict set region_of [lindex $line 0] [lindex $line 3] }
}
close $listing
set left [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $region_of $name] || [string match *tie* [[$inst getMaster] getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match *sdf* $master]} {
        if {[[[$inst findITerm D] getNet] getName] ni $tie_net_names} continue
    } elseif {[output_of $inst] ne ""} continue
    dict incr left "[dict get $region_of $name] $master"
}
set channel [open $reports/11_gain_clip_spares_left.txt w]
puts $channel "region master left"
foreach key [lsort [dict keys $left]] {
    puts $channel "$key [dict get $left $key]"
}
close $channel
puts "eco: [tcl::mathop::+ {*}[dict values $left]] spares left, by region and kind in $reports/11_gain_clip_spares_left.txt"

save_stage 11_gain_clip
