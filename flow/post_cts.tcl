# =============================================================================
# post_cts.tcl  -  SRAM clock pins, port budgets and repair behind the tree
# =============================================================================

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc plain {name} {
    string map {\\ {}} $name
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

# Ungated clock nets above a clock pin and in phase with it, up to the trunk.
proc branches {iterm} {
    set nets {}
    set inverted 0
    while {[set net [$iterm getNet]] ne "NULL" && ![$net isDoNotTouch]} {
        if {!$inverted} {
            lappend nets $net
        }
        set output [driver $net]
        if {$output eq ""} {
            break
        }
        set inst   [$output getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set nets {}
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master]} {
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$inst findITerm A]
        } else {
            break
        }
    }
    return $nets
}

proc capture_pins {block bank_prefix} {
    set pins {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[string first "$bank_prefix.g_feeder\[" $name] == 0 && [string match *.capture_data\\\[* $name]
            && [set clock [$inst findITerm CLK]] ne "NULL"} {
            lappend pins $clock
        }
    }
    return $pins
}

proc spread {pins} {
    set values {}
    foreach pin $pins {
        lappend values [arrival $pin]
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc distance {iterm inst} {
    set box [$iterm getBBox]
    lassign [$inst getLocation] x y
    expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / $::dbu}
}

# The branch above the captures whose arrival is nearest the goal, among
# those with a free fanout slot and a driver near the SRAM clock pin.
proc nearest_branch {clock_pin captures goal} {
    set best ""
    set best_error 0
    foreach capture $captures {
        foreach net [branches $capture] {
            if {$net eq [$clock_pin getNet]} {
                set loads [expr {[load_count $net] - 1}]
            } else {
                set loads [load_count $net]
            }
            set output [driver $net]
            if {$loads >= $::max_fanout || [distance $clock_pin [$output getInst]] > $::max_reach} continue
            set error [expr {abs([arrival $output] - $goal)}]
            if {$best eq "" || $error < $best_error} {
                set best $net
                set best_error $error
            }
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# An SRAM read has no logic to repair, so the read gains only from skew. Each
# SRAM clock pin is hung on the clock tree of its own capture registers, on
# the branch whose arrival lies nearest RWV_SRAM_CLOCK_LEAD before the earliest
# of them. The tree builder ignores latencies set on pins, so this is done
# here, after the tree and ahead of the repair, which then sees the skew. A
# pin adds load and wire to its branch, so each bank is timed again and moved
# once more while its lead is off the goal by more than 0.05 ns.
set ::dbu        [$block getDbUnitsPerMicron]
set ::max_fanout 8
set ::max_reach  200
set lead         $::env(RWV_SRAM_CLOCK_LEAD)
set banks        {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    if {![regexp {^(.*\.u_bank)\.} [plain [$sram getName]] -> bank_prefix]} {
        utl::error FLW 970 "SRAM [$sram getName] lies in no bank."
    }
    set captures [capture_pins $block $bank_prefix]
    if {![llength $captures]} {
        utl::error FLW 971 "No capture registers found for $bank_prefix."
    }
    dict set banks $bank_prefix [list [$sram findITerm A_CLK] $captures]
}

for {set round 1} {$round <= 3} {incr round} {
    set moved 0
    dict for {bank_prefix pins} $banks {
        lassign $pins clock_pin captures
        set earliest [lindex [spread $captures] 0]
        if {[$clock_pin getNet] ne "NULL" && abs($earliest - [arrival $clock_pin] - $lead) <= 0.05} continue
        set branch [nearest_branch $clock_pin $captures [expr {$earliest - $lead}]]
        if {$branch eq ""} {
            utl::error FLW 972 "No clock branch with a free fanout slot near the SRAM of $bank_prefix."
        }
        if {$branch eq [$clock_pin getNet]} continue
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        $clock_pin connect $branch
        incr moved
    }
    estimate_parasitics -placement
    if {!$moved} break
}

dict for {bank_prefix pins} $banks {
    lassign $pins clock_pin captures
    if {[$clock_pin getNet] eq "NULL"} {
        utl::error FLW 974 "The SRAM of $bank_prefix is left without a clock."
    }
    lassign [spread $captures] earliest latest
    set sram_arrival [arrival $clock_pin]
    utl::info FLW 973 [format "%-28s SRAM clock %.3f ns on %s, captures %.3f to %.3f ns, lead %.3f ns" \
        $bank_prefix $sram_arrival [[$clock_pin getNet] getName] $earliest $latest [expr {$earliest - $sram_arrival}]]
}

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------
# Port delays count from each clock's mean arrival once the tree exists, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(RWV_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
