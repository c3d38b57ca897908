# =============================================================================
# eco_scan.tcl  -  new flops stitched into the shortest chains
# =============================================================================

read_db $::env(ECO_DIR)/3_clock.odb
source scripts/eco/eco_common.tcl
source $::env(ECO_PLAN)
start_instances

set block $::eco_block

# New core flops go to this many of the shortest core chains
set core_groups 2

# -----------------------------------------------------------------------------
# Chains as built
# -----------------------------------------------------------------------------
# Domains come from the release chain table. Each chain is walked from its
# scan input through the scan pins, across any buffers on the way.
set domain_of {}
set channel [open $::env(ECO_CHAINS)]
gets $channel
while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain domain count]} {
        dict set domain_of $chain $domain
    }
}
close $channel

# Repair can feed a scan input through buffers or an inverter pair
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inverted
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {!$inverted} {
                    lappend found $iterm
                }
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

proc walk_chain {port} {
    set net [[$::eco_block findBTerm $port] getNet]
    set members {}
    set seen {}
    while 1 {
        set next ""
        foreach iterm [scan_loads $net] {
            set inst [$iterm getInst]
            if {![dict exists $seen $inst]} {
                set next $inst
                break
            }
        }
        if {$next eq ""} break
        dict set seen $next 1
        lappend members $next
        set net [[$next findITerm Q] getNet]
    }
    return $members
}

set chains {}
dict for {chain domain} $domain_of {
    dict set chains $chain [walk_chain "scan_in\[$chain\]"]
}

proc chain_table {chains title} {
    global domain_of
    set lines [list $title [format "%-6s %-10s %6s" chain domain flops]]
    dict for {chain members} $chains {
        lappend lines [format "%-6s %-10s %6d" $chain [dict get $domain_of $chain] [llength $members]]
    }
    join $lines \n
}
set before [chain_table $chains "Before"]

# -----------------------------------------------------------------------------
# Insertion
# -----------------------------------------------------------------------------
# A group goes in at the link between two neighbours of a chain that adds the
# least wire, and only at a link without buffers, so that no cell is removed.
proc insert_group {chain group} {
    global chains
    set members [dict get $chains $chain]
    set xs [lmap flop $group { lindex [center_of $flop] 0 }]
    set ys [lmap flop $group { lindex [center_of $flop] 1 }]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

    set best ""
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set from [lindex $members $index]
        set to   [lindex $members [expr {$index + 1}]]
        set link [[$from findITerm Q] getNet]
        if {[[$to findITerm SCD] getNet] ne $link} continue
        set cost [expr {[distance [center_of $from] $middle] + [distance $middle [center_of $to]]
                        - [distance [center_of $from] [center_of $to]]}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $index $cost]
        }
    }
    if {$best eq ""} {
        utl::error FLW 980 "Chain $chain has no link without buffers."
    }
    set index [lindex $best 0]
    set from  [lindex $members $index]
    set to    [lindex $members [expr {$index + 1}]]

    # Order within the group by nearest neighbour from the chain's flop
    set order {}
    set here [center_of $from]
    set left $group
    while {[llength $left]} {
        set ranked [lsort -integer -index 1 [lmap flop $left { list $flop [distance [center_of $flop] $here] }]]
        set flop [lindex $ranked 0 0]
        lappend order $flop
        set here [center_of $flop]
        set left [lmap other $left { if {$other eq $flop} continue; set other }]
    }

    set previous [[$from findITerm Q] getNet]
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    set scan_pin [$to findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect $previous

    dict set chains $chain [concat [lrange $members 0 $index] $order [lrange $members [expr {$index + 1}] end]]
    utl::info FLW 981 "[llength $order] flops into chain $chain between [$from getName] and [$to getName]."
}

set core_flops {}
set ring_flops {}
foreach register $eco_registers {
    set inst [$block findInst [odb_name [lindex $register 0]]]
    if {[string match u_ring_node.* [lindex $register 0]]} {
        lappend ring_flops $inst
    } else {
        lappend core_flops $inst
    }
}

# Core flops split by position into groups, each into the shortest core
# chain left, the nearer one on a tie
set ordered [lsort -integer -index 1 [lmap flop $core_flops { list $flop [lindex [center_of $flop] 0] }]]
set size [expr {int(ceil([llength $ordered] / double($core_groups)))}]
set taken {}
for {set start 0} {$start < [llength $ordered]} {incr start $size} {
    set group [lmap pair [lrange $ordered $start [expr {$start + $size - 1}]] { lindex $pair 0 }]
    set best ""
    dict for {chain members} $chains {
        if {[dict get $domain_of $chain] ne "clk_core" || $chain in $taken} continue
        set length [llength $members]
        set gap [distance [center_of [lindex $group 0]] [center_of [lindex $members [expr {[llength $members] / 2}]]]]
        if {$best eq "" || $length < [lindex $best 1] || ($length == [lindex $best 1] && $gap < [lindex $best 2])} {
            set best [list $chain $length $gap]
        }
    }
    lappend taken [lindex $best 0]
    insert_group [lindex $best 0] $group
}

# Ring flops into the ring chain
dict for {chain domain} $domain_of {
    if {$domain eq "clk_ring"} {
        insert_group $chain $ring_flops
    }
}

# -----------------------------------------------------------------------------
# Chain table
# -----------------------------------------------------------------------------
set after [chain_table $chains "After"]
set channel [open $::eco_dir/chain_lengths.txt w]
puts $channel "$before\n\n$after"
close $channel

set core_lengths {}
dict for {chain members} $chains {
    if {[dict get $domain_of $chain] ne "clk_ring"} {
        lappend core_lengths [llength $members]
    }
}
set mean [expr {[tcl::mathop::+ {*}$core_lengths] / double([llength $core_lengths])}]
foreach length $core_lengths {
    if {abs($length - $mean) > 0.1 * $mean} {
        utl::error FLW 982 "A chain of $length flops is more than 10% from the mean of [format %.1f $mean]."
    }
}

# The chain table in the form that the scan shift simulation reads
set channel [open $::eco_dir/scan_chains.rpt w]
puts $channel [format "%-6s %-9s %6s  %s" chain domain flops "first / last"]
dict for {chain members} $chains {
    puts $channel [format "%-6d %-9s %6d  %s / %s" $chain [dict get $domain_of $chain] [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $channel

stage_db 4_scan
