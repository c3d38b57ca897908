# =============================================================================
# placed_timing.tcl  -  slack by clock of a placed or routed layout
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist
set out      $::env(TIMING_DIR)
file mkdir $out

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(TIMING_DB)
read_sdc constraints/$::env(TIMING_MODE).sdc
source $platform/setRC.tcl

# A routed layout is timed on its extracted parasitics, a globally routed one
# on the estimate from its guides. Either has its tree propagated, and the
# constraints are read again so that port budgets count from the mean clock
# arrival.
set estimate [expr {[info exists ::env(TIMING_ESTIMATE)] ? $::env(TIMING_ESTIMATE) : "placement"}]
if {[info exists ::env(TIMING_SPEF)]} {
    read_spef -corner slow $::env(TIMING_SPEF)
    read_spef -corner fast $::env(TIMING_SPEF)
} elseif {$estimate in {placement global_routing}} {
    estimate_parasitics -$estimate
} else {
    error "TIMING_ESTIMATE is $estimate, not placement or global_routing"
}
if {[info exists ::env(TIMING_SPEF)] || $estimate eq "global_routing"} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc constraints/$::env(TIMING_MODE).sdc
}

# -----------------------------------------------------------------------------
# Unit crossings
# -----------------------------------------------------------------------------
# The paths that the speed grade watches get groups of their own, so that the
# summary gives them apart from the rest of their clock. Cells keep their unit
# only in register names, and the slot clock gates none at all, so the groups
# are drawn between registers, macros and gates.
proc matched {kind pattern} {
    set objects [get_$kind $pattern]
    if {![llength $objects]} {
        error "no $kind match $pattern"
    }
    return $objects
}
set slot_gates [matched pins {clockgate*/GATE}]
group_path -name sram_read -from [matched cells {*u_sram.u_macro}]
group_path -name intake    -from [matched cells {u_ref_buffer.entry_*}] \
    -to [concat [matched cells {u_slot_table.*}] $slot_gates]
group_path -name scanner   -from [matched cells {u_slot_table.*}] \
    -to [concat [matched cells {u_record_queue.*}] [matched ports {fmt_rec_data*}]]
group_path -name arbiter   -to [matched cells {g_half*.u_arbiter.*}]

# -----------------------------------------------------------------------------
# Endpoints by group
# -----------------------------------------------------------------------------
# Slack of every failing endpoint, summed by path group (the capture clock,
# or the group of an exception), at each corner.
proc group_figures {file} {
    set figures {}
    set group ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
            dict set figures $group worst ""
            dict set figures $group total 0.0
            dict set figures $group failing 0
            continue
        }
        if {$group ne "" && [regexp {\s(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {[dict get $figures $group worst] eq ""} {
                dict set figures $group worst $slack
            }
            if {$slack < 0} {
                dict set figures $group total [expr {[dict get $figures $group total] + $slack}]
                dict set figures $group failing [expr {[dict get $figures $group failing] + 1}]
            }
        }
    }
    close $channel
    return $figures
}

set summary [open $out/summary.txt w]
puts $summary [format "%-6s %-5s %-26s %9s %11s %8s" check corner group worst total failing]
foreach {check delay} {setup max hold min} {
    foreach corner {slow fast} {
        set file $out/${check}_$corner.txt
        report_checks -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -digits 3 \
            -format end > $file
        dict for {group facts} [group_figures $file] {
            puts $summary [format "%-6s %-5s %-26s %9s %11.3f %8d" $check $corner $group \
                [dict get $facts worst] [dict get $facts total] [dict get $facts failing]]
        }
        report_checks -path_delay $delay -corner $corner -group_path_count 10 -fields {fanout cap slew} \
            -digits 3 > $out/${check}_${corner}_paths.txt
    }
}
close $summary
puts [read [open $out/summary.txt]]
