# Timing model against the routed block
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set corner $::env(ARCS_CORNER)
set model $::env(ARCS_LIBERTY)
set report $::env(ARCS_TABLE)
puts "handoff: $model against the routed netlist at the $corner corner"

# Routed netlist and parasitics with this corner's libraries only
if {$corner eq "slow"} {
    set libraries [concat [list $slow_lib] $macro_slow_libs]
} else {
    set libraries [concat [list $fast_lib] $macro_fast_libs]
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $::env(ARCS_NETLIST)
link_design $design
read_spef $::env(ARCS_SPEF)

# Functional constraints without the port drivers, as the model was written from them
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 0
read_sdc $func_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Ports whose arcs are compared, by the clock that times them
set checked_ports {clk {in_valid in_data[*] dwell_strobe out_ready} ring_clk {ring_in[*]}}
set driven_ports {clk {in_ready out_valid out_data[*]} ring_clk {ring_out[*]}}

# Time the block at its ports as the model stands for it
# The model leaves port delays and clock uncertainty to the top, so both are zero here. The outputs drive the
# constraints' load, at which the model's tables are read as well.
set port_load_pf 0.020
set_clock_uncertainty 0 [all_clocks]
set_load $port_load_pf [all_outputs]
set block {}
dict for {clock patterns} $checked_ports {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set_input_delay 0 -clock $clock $port
        foreach edge {rise fall} {
            set setup [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay max]
            set hold [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay min]
            if {[llength $setup] == 1} {
                dict set block $name setup $edge [expr {$period - [get_property $setup slack]}]
            }
            if {[llength $hold] == 1} {
                dict set block $name hold $edge [expr {-[get_property $hold slack]}]
            }
        }
    }
}

# Time the outputs with and without the OCV derates
proc output_arrivals {ports name_suffix} {
    upvar block block
    dict for {clock patterns} $ports {
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach {side delay} {max late min early} {
                    set path [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
                    if {[llength $path] == 1} {
                        dict set block $name $delay$name_suffix $edge [get_property $path arrival]
                    }
                }
            }
        }
    }
}
output_arrivals $driven_ports ""
unset_timing_derate
output_arrivals $driven_ports _nominal

# Read back the model's tables
# Each table is kept under its pin, related clock, timing type, early or late group, and table name, with the
# template's variables and indices. The model puts its early times in the groups that have an sdf_cond.
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set templates {}
set tables {}
set capacitances {}
set template ""
set pin ""
set table ""
foreach line $lines {
    if {[regexp {lu_table_template\((\S+)\)} $line -> template]} {
        continue
    }
    if {$template ne "" && [regexp {(variable|index)_(\d) *[:(] *"?([^";]*)"?\)? *;} $line -> kind number value]} {
        dict set templates $template $kind$number [string map {, " "} [string trim $value]]
        continue
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        set template ""
        continue
    }
    if {[regexp {^\s*(rise|fall)_capacitance : ([-0-9.eE+]+)} $line -> edge value]} {
        dict set capacitances $pin $edge $value
        continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
        set group late
        continue
    }
    if {[regexp {related_pin : "?([^";]+)"?} $line -> related]} continue
    if {[regexp {timing_type : (\w+)} $line -> type]} continue
    if {[regexp {sdf_cond} $line]} {
        set group early
        continue
    }
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\S+)\)} $line -> table table_template]} {
        set numbers {}
        continue
    }
    if {$table ne "" && [regexp {index_\d} $line]} {
        error "handoff: $model gives a table of $pin its own index, which this reader does not take"
    }
    if {$table ne ""} {
        foreach row [regexp -all -inline {"[^"]*"} $line] {
            lappend numbers [split [string trim $row {"}] ,]
        }
        if {[string match "*);*" $line]} {
            dict set tables [list $pin $related $type $group $table] [list $table_template $numbers]
            set table ""
        }
    }
}

# Linear position of a value on a table index, as fractional position
proc index_position {index value} {
    set count [llength $index]
    if {$count == 1} { return [list 0 0.0] }
    set at 0
    while {$at < $count - 2 && $value > [lindex $index $at+1]} { incr at }
    set low [lindex $index $at]
    set high [lindex $index $at+1]
    return [list $at [expr {($value - $low) / ($high - $low)}]]
}

# Interpolate a model table at named values of its variables
proc table_value {key at} {
    global templates tables
    if {![dict exists $tables $key]} { return "" }
    lassign [dict get $tables $key] template rows
    set first 0
    set second 0
    set first_fraction 0.0
    set second_fraction 0.0
    if {$template ne "scalar"} {
        set variables [dict get $templates $template]
        lassign [index_position [dict get $variables index1] [dict get $at [dict get $variables variable1]]] first first_fraction
        if {[dict exists $variables variable2]} {
            lassign [index_position [dict get $variables index2] [dict get $at [dict get $variables variable2]]] second second_fraction
        }
    }
    set row [lindex $rows $first]
    set next_row [lindex $rows [expr {min($first + 1, [llength $rows] - 1)}]]
    set value 0.0
    foreach {weight_row row_values} [list [expr {1 - $first_fraction}] $row $first_fraction $next_row] {
        set low [lindex $row_values $second]
        set high [lindex $row_values [expr {min($second + 1, [llength $row_values] - 1)}]]
        set value [expr {$value + $weight_row * ($low + $second_fraction * ($high - $low))}]
    }
    return $value
}

# Compare the model with the block, arc by arc
set channel [open $report w]
puts $channel [format "%-14s %-9s %-8s %-5s %10s %10s %8s  %s" port clock arc edge model_ns block_ns diff_pct note]
# Arcs that differ by no more than this are taken to agree, however small their values
set floor_ns 0.005
set within_floor 0
set within 0
set explained 0
set failures 0
set worst 0.0
set worst_explained 0.0
set worst_nominal 0.0
set derate_note "the model holds clock-to-output arcs without derates, and the top applies its own OCV derate to them"
foreach {kind ports} [list check $checked_ports delay $driven_ports] {
    dict for {clock patterns} $ports {
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            set arcs [expr {$kind eq "check" ? {setup hold} : {late early}}]
            foreach arc $arcs {
                foreach edge {rise fall} {
                    if {$kind eq "check"} {
                        set key [list $name $clock ${arc}_rising late ${edge}_constraint]
                        set at {related_pin_transition 0 constrained_pin_transition 0}
                    } else {
                        set key [list $name $clock rising_edge $arc cell_$edge]
                        set load [expr {$port_load_pf + [dict get $capacitances $name $edge]}]
                        set at [list input_net_transition 0 total_output_net_capacitance $load]
                    }
                    set model_value [table_value $key $at]
                    set block_value ""
                    if {[dict exists $block $name $arc $edge]} {
                        set block_value [dict get $block $name $arc $edge]
                    }
                    if {$model_value eq "" || $block_value eq ""} {
                        incr failures
                        puts $channel [format "%-14s %-9s %-8s %-5s %10s %10s %8s  %s" $name $clock $arc $edge \
                            [expr {$model_value eq "" ? "none" : [format %.4f $model_value]}] \
                            [expr {$block_value eq "" ? "none" : [format %.4f $block_value]}] - "FAIL missing arc"]
                        puts "handoff: FAIL $name $arc $edge has no [expr {$model_value eq "" ? "model arc" : "block path"}]"
                        continue
                    }
                    set diff [expr {100.0 * abs($model_value - $block_value) / max(abs($block_value), 1e-6)}]
                    set note ""
                    if {$diff > 2.0 && abs($model_value - $block_value) <= $floor_ns} {
                        # A setup or hold value near zero can differ by a few percent on a picosecond or two
                        incr within_floor
                        set note [format "within %.3f ns" $floor_ns]
                    } elseif {$diff > 2.0} {
                        set nominal_diff ""
                        if {$kind eq "delay"} {
                            set nominal [dict get $block $name ${arc}_nominal $edge]
                            set nominal_diff [expr {100.0 * abs($model_value - $nominal) / max(abs($nominal), 1e-6)}]
                        }
                        if {$nominal_diff ne "" && $nominal_diff <= 2.0} {
                            incr explained
                            set worst_explained [expr {max($worst_explained, $diff)}]
                            set worst_nominal [expr {max($worst_nominal, $nominal_diff)}]
                            set note [format "%.2f%% from the block without derates (%.4f), no derate in the model" \
                                $nominal_diff $nominal]
                        } else {
                            incr failures
                            set note "FAIL no known reason"
                            puts [format "handoff: FAIL %s %s %s model %.4f ns, block %.4f ns, %.2f%% apart" \
                                $name $arc $edge $model_value $block_value $diff]
                        }
                    } else {
                        incr within
                        set worst [expr {max($worst, $diff)}]
                    }
                    puts $channel [format "%-14s %-9s %-8s %-5s %10.4f %10.4f %8.2f  %s" $name $clock $arc $edge \
                        $model_value $block_value $diff $note]
                }
            }
        }
    }
}
close $channel
puts [format "handoff: %s written" $report]
puts [format "handoff: %d arcs agree with the block within 2%% (worst %.2f%%)" $within $worst]
if {$within_floor} {
    puts [format "handoff: %d arcs near zero differ by more than 2%% but by %.3f ns or less" $within_floor $floor_ns]
}
if {$explained} {
    puts [format "handoff: %d arcs differ by up to %.2f%%, because %s (worst %.2f%% from the nominal block)" \
        $explained $worst_explained $derate_note $worst_nominal]
}
if {$failures} {
    puts "handoff: FAIL $failures arcs are missing or differ for no known reason"
}
exit [expr {$failures ? 1 : 0}]
