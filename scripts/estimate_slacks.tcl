# =============================================================================
# estimate_slacks.tcl  -  endpoint slacks on the flow's parasitics
# =============================================================================

set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram       RM_IHPSG13_1P_512x64_c2_bm_bist
set parasitics $::env(ESTIMATE_PARASITICS)
set out        $::env(ESTIMATE_OUT)
set sdc        constraints/func.sdc
file mkdir [file dirname $out]

set failures 0
proc verdict {name passed detail} {
    puts [format "%-4s  %-16s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc give_up {} {
    puts "$::failures estimate checks failed"
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ESTIMATE_LIBS)/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ESTIMATE_LIBS)/${sram}_fast_1p32V_m55C.lib]]
dict for {corner files} $libraries {
    foreach file $files {
        verdict library_$corner [file readable $file] $file
    }
}
verdict database [file readable $::env(ESTIMATE_DB)] $::env(ESTIMATE_DB)
verdict constraints [file readable $sdc] $sdc
verdict parasitics [expr {$parasitics in {global_routing placement spef}}] "parasitics from $parasitics"
if {$parasitics eq "spef"} {
    verdict spef [file readable $::env(ESTIMATE_SPEF)] $::env(ESTIMATE_SPEF)
}
if {$failures} give_up

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------
define_corners slow fast
dict for {corner files} $libraries {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_db $::env(ESTIMATE_DB)
read_sdc $sdc
source $platform/setRC.tcl

# A hook can set the router's own estimate options
if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} {
    verdict hook [file readable $::env(ESTIMATE_HOOK)] $::env(ESTIMATE_HOOK)
    if {$failures} give_up
    source $::env(ESTIMATE_HOOK)
}

# ESTIMATE_CAP_SCALE gives the routing layers their slow-corner values again
# with the capacitance scaled, as the speed trial did. Values given again are
# read as plain values, not as the platform's fitted ones, so a scaled run is
# read against one scaled by 1.001.
if {[info exists ::env(ESTIMATE_CAP_SCALE)] && $::env(ESTIMATE_CAP_SCALE) ne ""} {
    set scaled 0
    set setrc [open $platform/setRC.tcl]
    foreach line [split [read $setrc] \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $::env(ESTIMATE_CAP_SCALE)}] -corner slow
            incr scaled
        }
    }
    close $setrc
    verdict cap_scale [expr {$scaled >= 5}] "capacitance times $::env(ESTIMATE_CAP_SCALE) on $scaled layers at the slow corner"
    verdict cap_estimate [expr {$parasitics eq "global_routing"}] "a scaled capacitance needs the estimate from the global routes"
}

# ESTIMATE_REROUTE routes the placement again with the flow's global-route
# settings, after the detailed wires and guides are dropped in this session
# only. The database on disk is never written.
if {[info exists ::env(ESTIMATE_REROUTE)] && $::env(ESTIMATE_REROUTE)} {
    verdict reroute_estimate [expr {$parasitics eq "global_routing"}] "routing again needs the estimate from the global routes"
    if {$failures} give_up
    set_thread_count $::env(ESTIMATE_THREADS)
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr dropped
        }
        $net clearGuides
    }
    source flow/global_route.tcl
    pin_access
    global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
    verdict reroute 1 "$dropped nets routed again from the placement"
}

# The routed database keeps the guides of its global route, which the
# global-route stage's repair timed. A database without them must stop here.
if {$parasitics eq "global_routing"} {
    set routed [grt::have_routes]
    verdict global_route $routed [expr {$routed ? "global routes kept in the database" : "no global routes in the database"}]
    if {$failures} give_up
    set estimated [catch {estimate_parasitics -global_routing} message]
    verdict estimate [expr {!$estimated}] [expr {$estimated ? $message : "parasitics estimated from the global routes"}]
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
    verdict estimate 1 "parasitics estimated from the placement"
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ESTIMATE_SPEF)
    }
    verdict estimate 1 "parasitics read from [file tail $::env(ESTIMATE_SPEF)] at both corners"
}
if {$failures} give_up

# Port budgets count from the mean clock arrival once the tree is propagated
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc

# -----------------------------------------------------------------------------
# Endpoint slacks
# -----------------------------------------------------------------------------
# Late checks at the slow corner and early checks at the fast corner, each
# endpoint with its worst path in every path group.
set channel [open $out.tmp w]
puts $channel [join {side check slack endpoint startpoint} \t]
foreach {side corner} {max slow min fast} {
    set count 0
    foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
        set endpoint   [get_full_name [$end pin]]
        set startpoint [get_full_name [get_property $end startpoint]]
        set slack      [format %.4f [get_property $end slack]]
        puts $channel [join [list $side [$end check_role] $slack $endpoint $startpoint] \t]
        incr count
    }
    verdict endpoints_$side [expr {$count > 0}] "$count endpoint paths at the $corner corner"
}
close $channel
if {$failures} give_up
file rename -force $out.tmp $out
puts "wrote $out"
