# Scan flop swap
source [file join [file dirname [info script]] open.tcl]

# Every flip-flop becomes its scan twin, with the scan enable on SCE
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
array set twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} continue
    set name [$inst getName]

    # Note the connections of the plain flop
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    if {![dict exists $nets Q]} { dict set nets Q [odb::dbNet_create $block ${name}_scan_q] }

    # Replace it under the same name
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable

    # Hold the scan input on the flop's own output until the chains are stitched
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "scan: $swapped flip-flops swapped to scan flip-flops"

# Nothing plain may be left
foreach inst [$block getInsts] {
    if {[info exists twin([[$inst getMaster] getName])]} { error "scan: [$inst getName] was not swapped" }
}
save_stage 4_scan_swap
