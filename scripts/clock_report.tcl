# =============================================================================
# clock_report.tcl  -  insertion delay and skew by clock
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist
set mode     [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
# Slow corner, derates included. Latency is the late rising arrival at each
# register clock pin, SRAM clock pins among them.
set insertion_limit 2.7
set skew_limit      0.6
set sram_lead       {0.2 0.3}
set functional_clocks {clk_core clk_rda clk_rdb clk_ring}

# -----------------------------------------------------------------------------
# Design at the slow corner
# -----------------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty build/flow/lib/${sram}_slow_1p08V_125C.lib
read_db $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    source $::env(CLOCK_EDIT)
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set failures 0
proc verdict {name passed detail} {
    puts [format "%-4s  %-24s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# -----------------------------------------------------------------------------
# Root of each clock pin
# -----------------------------------------------------------------------------
# In shift mode clk_scan reaches every register, so its sinks are grouped by
# the root mux that they lie behind. The walk goes up through buffers,
# inverters and clock gates, taking only a gate's clock input.
set block [ord::get_db_block]
proc root_of {net} {
    if {[info exists ::root_cache($net)]} {
        return $::root_cache($net)
    }
    set root "none"
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_mux2* $master]} {
            set root [$driver getName]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set root [root_of [[$driver findITerm CLK] getNet]]
        } else {
            foreach input [$driver getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND} && [$input getNet] ne "NULL"} {
                    set root [root_of [$input getNet]]
                    break
                }
            }
        }
    }
    set ::root_cache($net) $root
    return $root
}

# -----------------------------------------------------------------------------
# Latency at every register clock pin
# -----------------------------------------------------------------------------
set latencies {}
set unclocked {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || $arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set group [get_property [lindex $clocks 0] name]
    if {$mode eq "shift"} {
        set iterm [$block findITerm [get_full_name $pin]]
        set root [root_of [$iterm getNet]]
        set group "$group [string map {\\ {}} [regsub {\.u_cell$} $root {}]]"
    }
    dict lappend latencies $group $arrival
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts "Clock latency at register clock pins, $mode mode, slow corner, $parasitics"
puts [format "%-40s %7s %8s %8s %8s %8s" clock sinks min max mean skew]
set figures {}
foreach group [lsort [dict keys $latencies]] {
    set values [dict get $latencies $group]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set figures $group [list [llength $values] $low $high $mean]
    puts [format "%-40s %7d %8.3f %8.3f %8.3f %8.3f" $group [llength $values] $low $high $mean [expr {$high - $low}]]
}
puts ""

verdict clocked_pins [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] register clock pins without exactly one clock [lrange $unclocked 0 4]"

if {$mode eq "func"} {
    foreach clock $functional_clocks {
        if {![dict exists $figures $clock]} {
            verdict insertion_$clock 0 "no register clock pins"
            continue
        }
        lassign [dict get $figures $clock] count low high mean
        verdict insertion_$clock [expr {$high <= $insertion_limit}] \
            [format "%.3f ns, limit %.1f" $high $insertion_limit]
        verdict skew_$clock [expr {$high - $low <= $skew_limit}] \
            [format "%.3f ns, limit %.1f" [expr {$high - $low}] $skew_limit]
    }

    # Each SRAM clock pin runs ahead of the earliest capture register of its
    # bank, which gives the read that much more of the cycle.
    lassign $sram_lead lead_low lead_high
    puts ""
    puts [format "%-34s %8s %8s %8s" "SRAM read" sram capture lead]
    set leads {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set bank [regsub {\.u_sram\.u_macro$} [$inst getName] {}]
        set label [string map {\\ {}} $bank]
        set sram_arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
        set captures {}
        foreach pin [get_pins -hierarchical $bank.g_feeder*.capture_data*/CLK] {
            lappend captures [get_property $pin arrival_max_rise]
        }
        if {$sram_arrival eq "" || ![llength $captures]} {
            verdict sram_clock 0 "$label has no clock at its SRAM or no capture registers"
            continue
        }
        set lead [expr {[tcl::mathfunc::min {*}$captures] - $sram_arrival}]
        puts [format "%-34s %8.3f %8.3f %8.3f" $label $sram_arrival [tcl::mathfunc::min {*}$captures] $lead]
        lappend leads $label $lead
    }
    foreach {label lead} $leads {
        verdict sram_lead [expr {$lead >= $lead_low && $lead <= $lead_high}] \
            [format "%s %.3f ns, planned %.1f to %.1f" $label $lead $lead_low $lead_high]
    }
    if {[llength $leads] != 16} {
        verdict sram_banks 0 "[expr {[llength $leads] / 2}] SRAM banks timed, 8 expected"
    }
} else {
    verdict roots_clk_scan [expr {[llength [dict keys $figures]] == 4}] \
        "clk_scan reaches [llength [dict keys $figures]] roots, 4 expected"
}

if {$failures} {
    puts "$failures clock checks failed"
    exit 1
}
