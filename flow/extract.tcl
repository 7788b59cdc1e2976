# Extraction of a routed layout
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set def $::env(EXTRACT_DEF)
set nominal $::env(EXTRACT_SPEF)

# Read the layout from its DEF, with the cut resistances of the technology LEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def
puts "extract: $def"

# Extract at nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $nominal
puts "extract: $nominal written"

# Write each corner's copy with its capacitance scale
set channel [open $nominal]
set text [read $channel]
close $channel
foreach {corner scale} $corner_capacitance {
    if {[regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF" scaled] != 1} {
        error "extract: $nominal has no single C_UNIT line"
    }
    set file [file rootname $nominal]_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel $scaled
    close $channel
    puts "extract: $file written, capacitance scaled by $scale"
}
