# Hand-off constraints of one mode
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Libraries and parasitics of both corners
# The port budgets count from the register nearest the mean clock arrival. With both corners loaded, the register
# chosen is near the mean at each of them, so one written file serves the sessions of either corner.
define_corners slow fast
read_liberty -corner slow $slow_lib
foreach lib $macro_slow_libs {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $fast_lib
foreach lib $macro_fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_FROM)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write them with the budgets resolved to reference pins
set sdc $out/${design}_$mode.sdc
write_sdc -digits 6 $sdc

# Drop the library name that each driving cell gets with two corners loaded, so that a session of either corner
# finds the cell in its own library
set channel [open $sdc]
set text [read $channel]
close $channel
set dropped [regsub -all { -library \S+} $text {} text]
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

# Stop on anything that still reaches outside the file
if {[regexp -line {^\s*source\s} $text] || [regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $text]} {
    puts "handoff: FAIL $sdc still sources or calls the budget procedures"
    exit 1
}
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
puts "handoff: $sdc written, $dropped driving cells without a library name"
foreach reference $references {
    puts "handoff: budgets count from [lindex [regexp -inline {\{([^\}]+)\}} $reference] 1]"
}
