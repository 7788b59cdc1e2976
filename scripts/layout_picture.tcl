# Layout picture
set def $::env(PICTURE_DEF)
set png $::env(PICTURE_PNG)

# Views, then the placed design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $def

# About 600 pixels across
set die [[ord::get_db_block] getDieArea]
set microns [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
save_image -resolution [expr {$microns / 600.0}] $png
puts "picture: $png"
