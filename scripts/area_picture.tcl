# Picture of one area of a layout
set def $::env(PICTURE_DEF)
set png $::env(PICTURE_PNG)
lassign $::env(PICTURE_AREA) x0 y0 x1 y1

# Views, then the design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $def

# About 900 pixels along the longer side, with the supply grid and the pins shown
set span [expr {max($x1 - $x0, $y1 - $y0)}]
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {$span / 900.0}] $png
puts "picture: $png, area $x0 $y0 $x1 $y1 um"
