# =============================================================================
# eco_leaf_report.tcl  -  clock arrival at the leaves that new flops tap
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty build/flow/lib/${sram}_slow_1p08V_125C.lib
read_db $::env(LEAF_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(LEAF_SPEF)

set block [ord::get_db_block]

# New flops, by the name patterns of the change
set patterns {u_core_regs.warn_* u_core_regs.snap_warn_* u_ring_node.warn_*}

proc leaf_of {pin} {
    set net [[$::block findITerm [get_full_name $pin]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [[$iterm getInst] getName]
        }
    }
    return none
}

# Every register clock pin of the leaves that a new flop taps, and the range
# of its whole domain
set domain_range {}
set leaf_pins {}
set new_leaves {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_property [lindex $clocks 0] name]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend domain_range $clock $arrival
    set name [get_full_name $pin]
    set new 0
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            set new 1
        }
    }
    set leaf [leaf_of $pin]
    dict lappend leaf_pins $leaf [list $clock $arrival $new]
    if {$new} {
        dict set new_leaves $leaf 1
    }
}

puts "Clock arrival at the leaves that new flops tap, func mode, slow corner, extracted"
puts [format "%-52s %-9s %5s %5s %8s %8s" leaf clock sinks new min max]
foreach leaf [lsort [dict keys $new_leaves]] {
    set rows [dict get $leaf_pins $leaf]
    set arrivals [lmap row $rows { lindex $row 1 }]
    set added 0
    foreach row $rows {
        incr added [lindex $row 2]
    }
    puts [format "%-52s %-9s %5d %5d %8.3f %8.3f" $leaf [lindex $rows 0 0] [llength $rows] $added \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts ""
puts [format "%-9s %8s %8s %8s" clock min max skew]
foreach clock [lsort [dict keys $domain_range]] {
    set values [dict get $domain_range $clock]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-9s %8.3f %8.3f %8.3f" $clock $low $high [expr {$high - $low}]]
}
