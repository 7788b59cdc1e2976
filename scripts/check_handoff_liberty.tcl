# Hand-off timing view in a session of its own
source [file join [file dirname [info script]] .. flow settings.tcl]
set liberty $::env(CHECK_LIBERTY)

# Read the view, and count what it printed as warnings or errors
set ::load_failed 1
set ::load_message ""
sta::with_output_to_variable text { set ::load_failed [catch {read_liberty $::liberty} ::load_message] }
set problems [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
if {$::load_failed} { lappend problems $::load_message }
foreach problem [lrange $problems 0 4] {
    puts "handoff:   $problem"
}

# Find the block's cell in it
set cells {}
if {!$::load_failed} {
    set cells [get_lib_cells -quiet */$design]
}
set passed [expr {![llength $problems] && [llength $cells] == 1}]
puts "handoff: [expr {$passed ? "PASS" : "FAIL"}] [file tail $liberty] loaded with [llength $problems] warnings or errors,\
    [llength $cells] cells named $design"
exit [expr {$passed ? 0 : 1}]
