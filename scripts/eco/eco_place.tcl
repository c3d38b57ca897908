# =============================================================================
# eco_place.tcl  -  new cells placed beside the logic they serve
# =============================================================================

read_db $::env(ECO_DIR)/1_netlist.odb
source scripts/eco/eco_common.tcl
start_instances

set block $::eco_block
remove_fillers

# -----------------------------------------------------------------------------
# Starting points
# -----------------------------------------------------------------------------
# A new cell is drawn to the drivers of its signals in the release layout and
# to the new cells it shares nets with, until the positions settle.
proc signal_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend found $iterm
    }
    return $found
}

set added [new_insts]
set anchors {}
set partners {}
foreach inst $added {
    set fixed {}
    set free  {}
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        set others {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others $other
            }
        }
        foreach other $others {
            set peer [$other getInst]
            if {[is_new_inst $peer]} {
                lappend free $peer
            } elseif {[$other getIoType] eq "OUTPUT" || [llength $others] <= 4} {
                lappend fixed [center_of $peer]
            }
        }
    }
    dict set anchors $inst $fixed
    dict set partners $inst $free
}

# A new register is also drawn to the registers of its own unit, four times
# as strongly as to a single driver, so that the shadows stay with the ring
# node and the counters with the register block.
index_registers
set unit_middle {}
set unit_points {}
dict for {name inst} $::eco_registers_by_name {
    if {[is_new_inst $inst]} continue
    set unit [lindex [split $name .] 0]
    dict lappend unit_points $unit [center_of $inst]
}
dict for {unit points} $unit_points {
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    dict set unit_middle $unit [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
dict for {name inst} $::eco_registers_by_name {
    if {![is_new_inst $inst]} continue
    set unit [lindex [split $name .] 0]
    set points [dict get $anchors $inst]
    lappend points {*}[lrepeat 4 [dict get $unit_middle $unit]]
    dict set anchors $inst $points
}

set all_x {}
set all_y {}
dict for {inst points} $anchors {
    foreach point $points {
        lappend all_x [lindex $point 0]
        lappend all_y [lindex $point 1]
    }
}
set middle [list [expr {[tcl::mathop::+ {*}$all_x] / [llength $all_x]}] \
                 [expr {[tcl::mathop::+ {*}$all_y] / [llength $all_y]}]]

set position {}
foreach inst $added {
    set points [dict get $anchors $inst]
    if {[llength $points]} {
        set xs [lmap p $points { lindex $p 0 }]
        set ys [lmap p $points { lindex $p 1 }]
        dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    } else {
        dict set position $inst $middle
    }
}

for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
        set points [dict get $anchors $inst]
        foreach peer [dict get $partners $inst] {
            lappend points [dict get $position $peer]
        }
        if {![llength $points]} continue
        set xs [lmap p $points { lindex $p 0 }]
        set ys [lmap p $points { lindex $p 1 }]
        dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}

foreach inst $added {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Legal sites
# -----------------------------------------------------------------------------
# Every cell of the release is locked while the new ones are legalized, and
# released after, so that no start cell moves.
set held {}
set before {}
foreach inst [$block getInsts] {
    if {[is_new_inst $inst]} continue
    dict set before $inst [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

detailed_placement
check_placement

foreach inst $held {
    $inst setPlacementStatus PLACED
}
set moved 0
dict for {inst location} $before {
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
if {$moved} {
    utl::error FLW 965 "$moved cells of the release moved in legalization."
}

set travel 0.0
foreach inst $added {
    set travel [expr {$travel + [distance [center_of $inst] [dict get $position $inst]]}]
}
utl::info FLW 966 "[llength $added] cells placed, [format %.1f [expr {$travel / [llength $added] / $::eco_dbu}]] um from their starting points on average."

# -----------------------------------------------------------------------------
# Nearest tap of each signal
# -----------------------------------------------------------------------------
# A load on a signal of the release joins the leaf net of that signal's
# buffer tree whose driver is nearest, while it has room under the fanout
# limit of 8. A net that drives buffers is left alone, because a load on it
# slows every branch below.
set moved_loads 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {CLK SCD}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [driver_iterm $net]
        if {$driver ne "" && [is_new_inst [$driver getInst]]} continue
        set nets [leaf_nets [signal_nets $net]]
        if {![llength $nets]} continue
        $iterm disconnect
        set best [nearest_net $nets [center_of $inst] 8]
        $iterm connect $best
        if {$best ne $net} {
            incr moved_loads
        }
    }
}
utl::info FLW 967 "$moved_loads loads moved to a nearer net of their signal."

stage_db 2_place
