# =============================================================================
# eco_clock.tcl  -  new flops tapped from the clock trees
# =============================================================================

read_db $::env(ECO_DIR)/2_place.odb
source scripts/eco/eco_common.tcl
source $::env(ECO_PLAN)
start_instances

set block $::eco_block
set report [open $::eco_dir/clock_taps.txt w]

# Leaf buffers within this distance are taken before a new leaf is made
set tap_reach [expr {80 * $::eco_dbu}]
set fanout_limit 8

# The trees are built of buffers and inverter pairs
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc input_pin {inst} {
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
    }
    $inst findITerm A
}

proc output_pin {inst} {
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        return [$inst findITerm Y]
    }
    $inst findITerm X
}

proc is_flop {iterm} {
    string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]
}

proc is_gate {iterm} {
    string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]
}

# Root of a clock net: up through buffers to the first cell that is not one
proc clock_root {net} {
    while 1 {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[input_pin [$driver getInst]] getNet]
    }
}

# Buffers of a tree, each with its output net, split into leaves and
# branches (which drive buffers only). Only leaves that drive flops alone are
# kept: a leaf that drives clock gates sits a gate's delay earlier than the
# flops behind the gates, and the tree builder balanced its free flops with
# those.
proc tree_buffers {root} {
    set leaves {}
    set branches {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set flops 0
        set gates 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                incr buffers
                lappend queue [[output_pin $inst] getNet]
            } elseif {[is_flop $iterm]} {
                incr flops
            } elseif {[is_gate $iterm]} {
                incr gates
            }
        }
        set driver [driver_iterm $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
        if {$flops && !$gates && !$buffers} {
            lappend leaves [$driver getInst]
        } elseif {$buffers && !$flops && !$gates} {
            lappend branches [$driver getInst]
        }
    }

    # Only branches just above the leaves take a new leaf, so that its
    # flops see as many levels as their neighbours.
    set last_level {}
    foreach branch $branches {
        set above_leaves 1
        foreach iterm [[[output_pin $branch] getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[$iterm getInst] ni $leaves} {
                set above_leaves 0
            }
        }
        if {$above_leaves} {
            lappend last_level $branch
        }
    }
    list $leaves $last_level
}

proc free_slots {inst} {
    expr {$::fanout_limit - [input_count [[output_pin $inst] getNet]]}
}

proc nearest_with_room {insts point reach} {
    set best ""
    foreach inst $insts {
        if {[free_slots $inst] <= 0} continue
        set gap [distance [center_of $inst] $point]
        if {$reach ne "" && $gap > $reach} continue
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $inst $gap]
        }
    }
    lindex $best 0
}

# -----------------------------------------------------------------------------
# Flops by domain
# -----------------------------------------------------------------------------
set flops_of {}
foreach register $eco_registers {
    set inst [$block findInst [odb_name [lindex $register 0]]]
    set clock [[$inst findITerm CLK] getNet]
    set root [clock_root $clock]
    dict lappend flops_of [$root getName] $inst
    [$inst findITerm CLK] disconnect
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
set leaf_count 0
set new_leaves {}
puts $report [format "%-48s %-52s %6s %8s" flop leaf fanout distance]
dict for {root_name flops} $flops_of {
    set root [$block findNet $root_name]
    lassign [tree_buffers $root] leaves branches
    utl::info FLW 970 "Tree of $root_name: [llength $leaves] leaves, [llength $branches] branches above leaves."

    set waiting {}
    foreach flop $flops {
        set leaf [nearest_with_room $leaves [center_of $flop] $tap_reach]
        if {$leaf eq ""} {
            lappend waiting $flop
            continue
        }
        [$flop findITerm CLK] connect [[output_pin $leaf] getNet]
    }

    # Flops out of reach of a free slot get new leaves of at most eight
    # sinks, each hung on the nearest branch buffer with a free slot.
    while {[llength $waiting]} {
        set first [lindex $waiting 0]
        set ranked [lsort -integer -index 1 [lmap flop $waiting {
            list $flop [distance [center_of $flop] [center_of $first]]
        }]]
        set group [lmap pair [lrange $ranked 0 [expr {$fanout_limit - 1}]] { lindex $pair 0 }]
        set waiting [lmap flop $waiting { if {$flop in $group} continue; set flop }]

        set xs [lmap flop $group { lindex [center_of $flop] 0 }]
        set ys [lmap flop $group { lindex [center_of $flop] 1 }]
        set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set branch [nearest_with_room $branches $middle ""]
        if {$branch eq ""} {
            utl::error FLW 971 "No branch buffer of $root_name has a free slot."
        }
        # The new leaf copies a leaf of the same branch, so that its flops
        # keep the polarity of their neighbours.
        set branch_net [[output_pin $branch] getNet]
        set sibling ""
        foreach iterm [$branch_net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] in $leaves} {
                set sibling [$iterm getInst]
                break
            }
        }
        set name eco_clock_leaf_[incr leaf_count]
        set leaf [odb::dbInst_create $block [$sibling getMaster] $name]
        set net [odb::dbNet_create $block eco_net_clock_leaf_$leaf_count]
        $net setSigType CLOCK
        [input_pin $leaf] connect $branch_net
        [output_pin $leaf] connect $net
        foreach flop $group {
            [$flop findITerm CLK] connect $net
        }
        $leaf setOrient R0
        $leaf setLocation [lindex $middle 0] [lindex $middle 1]
        $leaf setPlacementStatus PLACED
        lappend new_leaves $leaf
        lappend leaves $leaf
        utl::info FLW 972 "$name for [llength $group] flops on branch [$branch getName]."
    }
}

# -----------------------------------------------------------------------------
# Legal sites for the new leaves
# -----------------------------------------------------------------------------
if {[llength $new_leaves]} {
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $new_leaves} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
check_placement

dict for {root_name flops} $flops_of {
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        set leaf [[driver_iterm $net] getInst]
        puts $report [format "%-48s %-52s %6d %8.1f" [$flop getName] [$leaf getName] [input_count $net] \
            [expr {[distance [center_of $flop] [center_of $leaf]] / double($::eco_dbu)}]]
    }
}
close $report
utl::info FLW 973 "[llength $new_leaves] new leaf buffers."

stage_db 3_clock
