# Spare pin access check
source [file join [file dirname [info script]] .. flow settings.tcl]
set layout $::env(CHECK_LAYOUT)

# Read the routed layout, as a database or as a DEF over the kit's LEFs
if {![file exists $layout]} {
    puts "spare access: no layout $layout"
    exit 1
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

# Spacing of the two layers and the tracks that a new via1 may sit on
set spacing [dict create]
foreach name {Metal1 Metal2} {
    set layer [$tech findLayer $name]
    dict set spacing $name [$layer getSpacing]
    if {[dict get $spacing $name] <= 0} { error "spare access: no minimum spacing for $name in the technology" }
}
set track_x [lsort -integer -unique [[$block findTrackGrid [$tech findLayer Metal2]] getGridX]]
set track_y [lsort -integer -unique [[$block findTrackGrid [$tech findLayer Metal1]] getGridY]]
if {![llength $track_x] || ![llength $track_y]} { error "spare access: no Metal1 or Metal2 tracks in $layout" }

# Single-cut vias from Metal1 to Metal2 that the router may use, each as its cut and its two metal shapes
set vias {}
foreach via [$tech getVias] {
    if {![$via isDefault] || [[$via getBottomLayer] getName] ne "Metal1" || [[$via getTopLayer] getName] ne "Metal2"} continue
    set shapes [dict create]
    set cuts 0
    foreach box [$via getBoxes] {
        set name [[$box getTechLayer] getName]
        if {$name eq "Via1"} { incr cuts }
        dict set shapes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$cuts == 1} { lappend vias [list [dict get $shapes Via1] [dict get $shapes Metal1] [dict get $shapes Metal2]] }
}
if {![llength $vias]} { error "spare access: no default via from Metal1 to Metal2" }

# Spare cells, and the bins of 2 um around them where wiring and pins are gathered
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
if {![llength $spares]} {
    puts "spare access: no spare cells in $layout"
    puts "spare access: 0 pins checked, 0 unreachable"
    exit 1
}
set bin [expr {2 * $dbu}]
set margin [expr {$dbu}]
set marked [dict create]
set area_x0 1e18
set area_y0 1e18
set area_x1 -1e18
set area_y1 -1e18
foreach inst $spares {
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - $margin) / $bin}]} {$bx <= ([$box xMax] + $margin) / $bin} {incr bx} {
        for {set by [expr {([$box yMin] - $margin) / $bin}]} {$by <= ([$box yMax] + $margin) / $bin} {incr by} {
            dict set marked [list $bx $by] 1
        }
    }
    set area_x0 [expr {min($area_x0, [$box xMin] - $margin)}]
    set area_y0 [expr {min($area_y0, [$box yMin] - $margin)}]
    set area_x1 [expr {max($area_x1, [$box xMax] + $margin)}]
    set area_y1 [expr {max($area_y1, [$box yMax] + $margin)}]
}
puts "spare access: [llength $spares] spare cells in $layout, [dict size $marked] bins of 2 um around them"

# Coarse bins of 50 um that hold a spare, to pass over wiring far from every spare quickly
set coarse [expr {50 * $dbu}]
set near [dict create]
dict for {key value} $marked {
    lassign $key bx by
    dict set near [list [expr {$bx * $bin / $coarse}] [expr {$by * $bin / $coarse}]] 1
}
proc near_spares {x0 y0 x1 y1} {
    if {$x1 < $::area_x0 || $x0 > $::area_x1 || $y1 < $::area_y0 || $y0 > $::area_y1} { return 0 }
    for {set cx [expr {$x0 / $::coarse}]} {$cx <= $x1 / $::coarse} {incr cx} {
        for {set cy [expr {$y0 / $::coarse}]} {$cy <= $y1 / $::coarse} {incr cy} {
            if {[dict exists $::near [list $cx $cy]]} { return 1 }
        }
    }
    return 0
}

# File a shape on Metal1 or Metal2 in every marked bin that it touches. Each entry holds its kind (wire, pin or
# obstruction), its owner (the net, or the cell and pin), its net and its box.
set shapes [dict create]
proc file_shape {layer kind owner net x0 y0 x1 y1} {
    if {$layer ni {Metal1 Metal2} || ![near_spares $x0 $y0 $x1 $y1]} return
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
            if {[dict exists $::marked [list $bx $by]]} {
                dict lappend ::shapes [list $bx $by] [list $layer $kind $owner $net $x0 $y0 $x1 $y1]
            }
        }
    }
}
proc file_via {via x y kind owner net} {
    foreach box [$via getBoxes] {
        file_shape [[$box getTechLayer] getName] $kind $owner $net \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# Gather the routed wiring of every net, the supplies' special wiring included
set shape [odb::dbShape]
set walker [odb::new_dbWireShapeItr]
set wired 0
foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                file_via $via $x $y wire $name $name
            } else {
                file_shape [[$box getTechLayer] getName] wire $name $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set box [$wire getBBox]
    if {![near_spares [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    incr wired
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            file_via $via $x $y wire $name $name
        } else {
            file_shape [[$shape getTechLayer] getName] wire $name $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}
odb::delete_dbWireShapeItr $walker
puts "spare access: wiring of $wired routed nets near the spares gathered"

# Place a master's box on the instance, by its orientation within the cell's outline
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch [$inst getOrient] {
        R0 { list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] }
        MX { list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}] }
        MY { list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}] }
        R180 { list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}] }
        default { error "spare access: [$inst getName] has orientation [$inst getOrient]" }
    }
}

# Gather the pins and obstructions of every cell near the spares
set spare_pins {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![near_spares [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    set master [$inst getMaster]
    set is_spare [string match spare_* [$inst getName]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set owner "[$inst getName]/[$mterm getName]"
        set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        set metal1 {}
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [[$geometry getTechLayer] getName]
                set placed [placed_box $inst $geometry]
                file_shape $layer pin $owner $net {*}$placed
                if {$layer eq "Metal1"} { lappend metal1 $placed }
            }
        }
        if {$is_spare && [$mterm getSigType] ni {POWER GROUND} && [llength $metal1]} {
            lappend spare_pins [list $owner $net $metal1]
        }
    }
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL"} continue
        file_shape [$layer getName] obstruction "[$inst getName]/OBS" "" {*}[placed_box $inst $obstruction]
    }
}

# Shapes that come within spacing of a box, other than those of the pin itself or of its own net
proc blockers {layer x0 y0 x1 y1 owner net} {
    set gap [dict get $::spacing $layer]
    set found {}
    for {set bx [expr {($x0 - $gap) / $::bin}]} {$bx <= ($x1 + $gap) / $::bin} {incr bx} {
        for {set by [expr {($y0 - $gap) / $::bin}]} {$by <= ($y1 + $gap) / $::bin} {incr by} {
            if {![dict exists $::shapes [list $bx $by]]} continue
            foreach entry [dict get $::shapes [list $bx $by]] {
                lassign $entry shape_layer kind shape_owner shape_net sx0 sy0 sx1 sy1
                if {$shape_layer ne $layer || $shape_owner eq $owner} continue
                if {$net ne "" && $shape_net eq $net} continue
                set dx [expr {max(0, $sx0 - $x1, $x0 - $sx1)}]
                set dy [expr {max(0, $sy0 - $y1, $y0 - $sy1)}]
                if {$dx * $dx + $dy * $dy < $gap * $gap} { lappend found $shape_owner }
            }
        }
    }
    return $found
}

# Does the pin's own wiring land on it already
proc own_wire_reaches {net boxes} {
    if {$net eq ""} { return 0 }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
            for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
                if {![dict exists $::shapes [list $bx $by]]} continue
                foreach entry [dict get $::shapes [list $bx $by]] {
                    lassign $entry layer kind owner shape_net sx0 sy0 sx1 sy1
                    if {$layer ne "Metal1" || $kind ne "wire" || $shape_net ne $net} continue
                    if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} { return 1 }
                }
            }
        }
    }
    return 0
}

# Tracks of a sorted grid between two coordinates
proc tracks_within {grid low high} {
    set first [lsearch -integer -sorted -bisect $grid [expr {$low - 1}]]
    set found {}
    foreach value [lrange $grid [expr {$first + 1}] end] {
        if {$value > $high} break
        lappend found $value
    }
    return $found
}

# Try every via1 place on the pin's Metal1 shapes: its cut over a shape, on a Metal2 track and on a Metal1 track
# or the shape's middle, with neither metal of the via within spacing of another net's wiring or another pin. The
# via's Metal1 may stand out of a narrow pin, as the router's patch does.
set checked 0
set unreachable 0
foreach pin [lsort -dictionary -index 0 $spare_pins] {
    lassign $pin owner net boxes
    incr checked
    if {[own_wire_reaches $net $boxes]} continue
    set reachable 0
    set covering [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach via $vias {
            lassign $via cut metal1 metal2
            lassign $cut cx0 cy0 cx1 cy1
            set rows [concat [tracks_within $::track_y [expr {$y0 - $cy1 + 1}] [expr {$y1 - $cy0 - 1}]] [expr {($y0 + $y1) / 2}]]
            foreach x [tracks_within $::track_x [expr {$x0 - $cx1 + 1}] [expr {$x1 - $cx0 - 1}]] {
                foreach y $rows {
                    lassign $metal1 mx0 my0 mx1 my1
                    set found [blockers Metal1 [expr {$x + $mx0}] [expr {$y + $my0}] [expr {$x + $mx1}] [expr {$y + $my1}] $owner $net]
                    lassign $metal2 mx0 my0 mx1 my1
                    lappend found {*}[blockers Metal2 [expr {$x + $mx0}] [expr {$y + $my0}] [expr {$x + $mx1}] [expr {$y + $my1}] $owner $net]
                    if {![llength $found]} {
                        set reachable 1
                        break
                    }
                    foreach name $found { dict incr covering $name }
                }
                if {$reachable} break
            }
            if {$reachable} break
        }
        if {$reachable} break
    }
    if {$reachable} continue
    incr unreachable
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set names [lrange [lmap {name count} [lsort -integer -decreasing -stride 2 -index 1 $covering] { set name }] 0 4]
    puts [format "spare access: unreachable %s at %s %s um, every via1 place covered by %s" $owner [um [expr {($x0 + $x1) / 2}]] \
        [um [expr {($y0 + $y1) / 2}]] [expr {[llength $names] ? [join $names ", "] : "no track on the pin"}]]
}

puts "spare access: $checked pins checked, $unreachable unreachable"
if {$unreachable || !$checked} { exit 1 }
