# =============================================================================
# scan_stitch.tcl  -  scan chains by clock domain and location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set functional_clocks {clk_core clk_rda clk_rdb clk_ring}
set chain_count       $::env(RWV_SCAN_CHAINS)

# -----------------------------------------------------------------------------
# Clock domain of each scan flop
# -----------------------------------------------------------------------------
# The clock pin is traced back through buffers, the root muxes and the clock
# gates to the ports. Only a gate's clock input is followed, not its enables.
proc clock_ports {net} {
    if {[info exists ::scan_clock_ports($net)]} {
        return $::scan_clock_ports($net)
    }
    set ports {}
    set queue [list $net]
    set seen  [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_*lgcp_* $master]} {
                set inputs [list [$driver findITerm CLK]]
            } else {
                set inputs [$driver getITerms]
            }
            foreach input $inputs {
                if {[$input getIoType] ne "INPUT" || [$input getSigType] in {POWER GROUND}} continue
                set next [$input getNet]
                if {$next eq "NULL" || $next in $seen} continue
                lappend seen $next
                lappend queue $next
            }
        }
    }
    set ::scan_clock_ports($net) [lsort -unique $ports]
    return $::scan_clock_ports($net)
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set domains {}
    foreach port [clock_ports $clock_net] {
        if {$port in $functional_clocks} {
            lappend domains $port
        }
    }
    if {[llength $domains] != 1} {
        utl::error FLW 920 "Scan flop [$inst getName] is clocked from {$domains}."
    }
    set box [$inst getBBox]
    dict set flops $inst domain [lindex $domains 0]
    dict set flops $inst x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict set flops $inst y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# -----------------------------------------------------------------------------
# Synchronizer first stages
# -----------------------------------------------------------------------------
# A first stage takes a foreign signal (a port, a constant, or a flop of
# another domain) and feeds only the second stage. It is stitched right ahead
# of its second stage, so that its output never reaches another flop.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return port
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            return [driver_of [[$driver findITerm A] getNet]]
        }
        if {[string match sg13g2_tie* $master]} {
            return constant
        }
        return $driver
    }
    return none
}

set second_of {}
dict for {inst facts} $flops {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getBTerms]]} continue
    set loads {}
    foreach iterm [$q_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set second [[lindex $loads 0] getInst]
    if {![dict exists $flops $second]} continue
    if {[dict get $flops $second domain] ne [dict get $facts domain]} continue

    set source [driver_of [[$inst findITerm D] getNet]]
    if {$source in {port constant}} {
        dict set second_of $inst $second
    } elseif {[dict exists $flops $source] && [dict get $flops $source domain] ne [dict get $facts domain]} {
        dict set second_of $inst $second
    }
}
utl::info FLW 921 "[dict size $second_of] synchronizer first stages held ahead of their second stages."

# A flop whose output reaches a flop of another domain launches a crossing.
# No chain ends on one: its output would then also drive the scan output
# port, a load that is no synchronizer, and the crossing would no longer end
# in synchronizers alone.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[loads_of $out]
            }
        } else {
            lappend loads $inst
        }
    }
    return $loads
}

set launches {}
dict for {inst facts} $flops {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} continue
    foreach load [loads_of $q_net] {
        if {[dict exists $flops $load] && [dict get $flops $load domain] ne [dict get $facts domain]} {
            dict set launches $inst 1
            break
        }
    }
}
utl::info FLW 923 "[dict size $launches] flops launch a crossing and end no chain."

# -----------------------------------------------------------------------------
# Chains per domain
# -----------------------------------------------------------------------------
# Every domain gets at least one chain. Of all ways to share the chains, the
# one with the shortest longest chain is taken, and of those the one with the
# least sum of squared lengths, which keeps the other chains even too.
set counts {}
dict for {inst facts} $flops {
    dict incr counts [dict get $facts domain]
}

proc shares {domains total} {
    if {[llength $domains] == 1} {
        return [list [list $total]]
    }
    set found {}
    for {set first 1} {$first <= $total - [llength $domains] + 1} {incr first} {
        foreach rest [shares [lrange $domains 1 end] [expr {$total - $first}]] {
            lappend found [concat $first $rest]
        }
    }
    return $found
}

set domains [lsort [dict keys $counts]]
set best    {}
foreach share [shares $domains $chain_count] {
    set longest 0
    set squares 0.0
    foreach domain $domains chains $share {
        set length  [expr {double([dict get $counts $domain]) / $chains}]
        set longest [expr {max($longest, ceil($length))}]
        set squares [expr {$squares + $chains * $length * $length}]
    }
    if {$best eq "" || $longest < [lindex $best 0] || ($longest == [lindex $best 0] && $squares < [lindex $best 1])} {
        set best [list $longest $squares $share]
    }
}
set chains_of {}
foreach domain $domains chains [lindex $best 2] {
    dict set chains_of $domain $chains
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# A unit is a flop, or a first stage with its second stage. The units of a
# domain are cut into slabs across its longer side, one slab a chain. Each
# slab is walked out along one half and back along the other, in 20 um bins
# taken alternately in each direction, so that a chain starts and ends at the
# same end of its slab.
proc units_of {flops second_of domain} {
    set seconds [dict values $second_of]
    set units {}
    dict for {inst facts} $flops {
        if {[dict get $facts domain] ne $domain || $inst in $seconds} continue
        set members [list $inst]
        if {[dict exists $second_of $inst]} {
            lappend members [dict get $second_of $inst]
        }
        lappend units [list [dict get $facts x] [dict get $facts y] $members]
    }
    return $units
}

proc split_even {units parts} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set groups {}
    set group  {}
    set filled 0
    set part   1
    foreach unit $units {
        lappend group $unit
        incr filled [llength [lindex $unit 2]]
        if {$part < $parts && $filled >= round(double($total) * $part / $parts)} {
            lappend groups $group
            set group {}
            incr part
        }
    }
    lappend groups $group
    return $groups
}

proc walk {units along across descending} {
    set bin 20.0
    set bins {}
    foreach unit $units {
        dict lappend bins [expr {int(floor([lindex $unit $along] / $bin))}] $unit
    }
    set order  [lsort -integer [dict keys $bins]]
    if {$descending} {
        set order [lreverse $order]
    }
    set walked {}
    set flip   0
    foreach key $order {
        set row [lsort -real -index $across [dict get $bins $key]]
        if {$flip} {
            set row [lreverse $row]
        }
        lappend walked {*}$row
        set flip [expr {!$flip}]
    }
    return $walked
}

set chains {}
foreach domain [lsort [dict keys $chains_of]] {
    set units [units_of $flops $second_of $domain]
    set xs [lmap unit $units { lindex $unit 0 }]
    set ys [lmap unit $units { lindex $unit 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set long   [expr {$width >= $height ? 0 : 1}]
    set short  [expr {1 - $long}]

    set slabs [split_even [lsort -real -index $long $units] [dict get $chains_of $domain]]
    foreach slab $slabs {
        lassign [split_even [lsort -real -index $long $slab] 2] outward homeward
        set walked [concat [walk $outward $short $long 1] [walk $homeward $short $long 0]]
        # The last unit that launches no crossing goes to the chain's end.
        set last [expr {[llength $walked] - 1}]
        for {set i $last} {$i > 0 && [dict exists $launches [lindex $walked $i 2 end]]} {incr i -1} {}
        if {$i < $last} {
            set walked [concat [lreplace $walked $i $i] [list [lindex $walked $i]]]
        }
        set members {}
        foreach unit $walked {
            lappend members {*}[lindex $unit 2]
        }
        lappend chains [list $domain $members]
    }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]__scan_q]
        $q connect $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain domain flops "first / last"]

set index 0
foreach chain $chains {
    lassign $chain domain members

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $net
        set net [output_net $block $inst]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set drivers [lmap iterm [$tied getITerms] { $iterm getInst }]
        if {[llength [$tied getITerms]] == 1 && [string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} {
            odb::dbInst_destroy [lindex $drivers 0]
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net

    puts $report [format "%-6d %-9s %6d  %s / %s" $index $domain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr index
}
close $report

set lengths [lmap chain $chains { llength [lindex $chain 1] }]
utl::info FLW 922 "[llength $chains] scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops."
