# Floorplan
source [file join [file dirname [info script]] open.tcl]

# Measure the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# Frozen outline, on whole sites and rows
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
foreach {label value step} [list core_width_um $core_width_um $site_width core_height_um $core_height_um $row_height] {
    set steps [expr {$value / $step}]
    if {abs($steps - round($steps)) > 1e-6} { error "floorplan: $label $value is not a whole number of $step um" }
}
if {abs($core_width_um + 2 * $core_margin_x_um - $die_width_um) > 1e-6 ||
    abs($core_height_um + 2 * $core_margin_y_um - $die_height_um) > 1e-6} {
    error "floorplan: core and margins do not fill the die"
}
set die_width $die_width_um
set die_height $die_height_um

# Build rows and tracks
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x_um $core_margin_y_um [expr {$core_margin_x_um + $core_width_um}] [expr {$core_margin_y_um + $core_height_um}]]

# Tracks on the cells' own grid of 0.48 um sites and 0.42 um pin rows, which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x_um -y_offset 0 -y_pitch $track_pitch_y_um
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Report the figures of the core as built
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set figures [open $build/floorplan.txt w]
foreach {label value} [list \
    cells $cells \
    cell_area_um2 [format %.0f $cell_area] \
    macro_area_um2 [format %.0f $macro_area] \
    core_width_um [format %.2f $core_width] \
    core_height_um [format %.2f $core_height] \
    die_width_um [format %.2f $die_width] \
    die_height_um [format %.2f $die_height] \
    utilization_pct [format %.2f [expr {100 * $utilization}]] \
    aspect_ratio [format %.3f [expr {$core_width / $core_height}]]] {
    puts $figures "$label $value"
    puts "floorplan: $label $value"
}
close $figures

save_stage 1_floorplan
