# =============================================================================
# cts.tcl  -  clock roots and trunks
# =============================================================================

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc to_dbu {value} {
    expr {round($value * $::dbu)}
}

proc pin_centre {block port} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend result $iterm
        }
    }
    return $result
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
}

# -----------------------------------------------------------------------------
# Root muxes and read clock gates
# -----------------------------------------------------------------------------
# The placer leaves each root mux near the middle of its fanout, which put the
# read clock roots 1,150 um from their pins and their gates on the far side of
# the centre column. Each root mux, the read clock gate behind it and the
# ungated flops of its domain go next to the clock pin, inside the core, and
# the tree is built out from there. Legalization follows below.
set inset 8.0
foreach port {clk_core clk_rda clk_rdb clk_ring} {
    set net [[$block findBTerm $port] getNet]
    set mux [[lindex [loads $net] 0] getInst]
    if {![string match sg13g2_mux2* [[$mux getMaster] getName]]} {
        utl::error FLW 950 "$port does not enter a root mux, but [$mux getName]."
    }

    lassign [pin_centre $block $port] x y
    set x [expr {min(max($x, [$core xMin] + [to_dbu $inset]), [$core xMax] - [to_dbu $inset] - [[$mux getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin] + [to_dbu $inset]), [$core yMax] - [to_dbu $inset])}]

    set root_cells [list $mux]
    if {$port in {clk_rda clk_rdb}} {
        set root_loads [loads [output_net $mux]]
        if {[llength $root_loads] > 16} {
            utl::error FLW 956 "$port root mux drives [llength $root_loads] pins, not a gate and a few ungated flops."
        }
        foreach load $root_loads {
            lappend root_cells [$load getInst]
        }
    }
    set offset 0
    foreach inst $root_cells {
        if {[[$inst getMaster] isBlock]} continue
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
    }
    utl::info FLW 951 [format "%s root %s and %d cells at (%.1f, %.1f)" $port [$mux getName] \
        [expr {[llength $root_cells] - 1}] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# -----------------------------------------------------------------------------
# Core clock trunk
# -----------------------------------------------------------------------------
# clk_core enters at the south centre and reaches sinks in all four corners,
# so its upper tree is built here as a placed H of large buffers: a stem up
# the centre column, arms west and east, and legs down and up to one tap in
# each quadrant. Wires between trunk buffers are at most
# RWV_CLOCK_TRUNK_SEGMENT long, and every way from the root to a tap holds the
# same number of buffers. The trunk is kept from the tree builder, which then
# works below the taps.
set trunk_cell      $::env(RWV_CLOCK_TRUNK_CELL)
set ::trunk_master  [[ord::get_db] findMaster $trunk_cell]
set ::trunk_segment [to_dbu $::env(RWV_CLOCK_TRUNK_SEGMENT)]
set ::trunk_cells   {}
set ::trunk_nets    {}

# A new release keeps the trunks of the released layout. Each buffer of the
# file is placed where that layout has it and stays there, and each run keeps
# its number of buffers. Without the file the trunks follow the sinks.
set ::released_trunks {}
set released_file [file join [file dirname [info script]] trunks_release.tcl]
if {[file exists $released_file]} {
    source $released_file
}

proc released_count {prefix computed} {
    set count [llength [lsearch -all -regexp [dict keys $::released_trunks] "^${prefix}_\\d+\$"]]
    expr {$count > 0 ? $count : $computed}
}

proc trunk_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    set net  [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    if {[dict exists $::released_trunks $name]} {
        lassign [dict get $::released_trunks $name] released_x released_y orientation
        $inst setOrient $orientation
        $inst setLocation [to_dbu $released_x] [to_dbu $released_y]
        $inst setPlacementStatus FIRM
    }
    lappend ::trunk_cells $inst
    lappend ::trunk_nets  $net
    return $net
}

# A run of buffers from one point to another, the last at the end point.
proc trunk_run {name from to count input_net} {
    lassign $from x1 y1
    lassign $to   x2 y2
    set net $input_net
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x1 + ($x2 - $x1) * $step / double($count)}]
        set y [expr {$y1 + ($y2 - $y1) * $step / double($count)}]
        set net [trunk_buffer ${name}_$step $x $y $net]
    }
    return $net
}

proc segments {length} {
    expr {max(1, int(ceil(abs($length) / double($::trunk_segment))))}
}

proc centre_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc report_tap {clock name iterms point} {
    lassign $point x y
    utl::info FLW 952 [format "%s tap %-10s %5d sinks at (%.1f, %.1f)" $clock $name [llength $iterms] \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set core_mux  [[lindex [loads [[$block findBTerm clk_core] getNet]] 0] getInst]
set root_net  [output_net $core_mux]
set root_x    [lindex [$core_mux getLocation] 0]
set root_y    [lindex [$core_mux getLocation] 1]
set middle_x  [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y  [expr {([$core yMin] + [$core yMax]) / 2}]

# The SRAM clock pins stay off the register tree. The tree is built for the
# registers alone, and post_cts.tcl hangs each SRAM on it ahead of its own
# capture registers.
set sram_clocks 0
foreach iterm [loads $root_net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        $iterm disconnect
        incr sram_clocks
    }
}
if {$sram_clocks != 8} {
    utl::error FLW 957 "clk_core reaches $sram_clocks SRAM clock pins, not 8."
}

# Sinks by quadrant, and a tap at the centre of each quadrant's sinks
set quadrants {south_west north_west south_east north_east}
foreach quadrant $quadrants {
    dict set sinks $quadrant {}
}
foreach iterm [loads $root_net] {
    lassign [[$iterm getInst] getLocation] x y
    set quadrant [expr {$y < $middle_y ? "south" : "north"}]_[expr {$x < $middle_x ? "west" : "east"}]
    dict lappend sinks $quadrant $iterm
}
foreach quadrant $quadrants {
    dict set taps $quadrant [centre_of [dict get $sinks $quadrant]]
}

# The H is drawn through the mean tap positions, so that both arms and all
# four legs have their own length on each side.
set west_x   [expr {([lindex [dict get $taps south_west] 0] + [lindex [dict get $taps north_west] 0]) / 2}]
set east_x   [expr {([lindex [dict get $taps south_east] 0] + [lindex [dict get $taps north_east] 0]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_y 0
foreach quadrant $quadrants {
    set centre_y [expr {$centre_y + [lindex [dict get $taps $quadrant] 1] / 4}]
}

set stem_count [segments [expr {$centre_y - $root_y}]]
set arm_count  [segments [expr {max($centre_x - $west_x, $east_x - $centre_x)}]]
set leg_count 1
foreach quadrant $quadrants {
    set leg_count [expr {max($leg_count, [segments [expr {[lindex [dict get $taps $quadrant] 1] - $centre_y}]])}]
}
set stem_count [released_count clock_trunk_stem $stem_count]
set arm_count  [released_count clock_trunk_west $arm_count]
set leg_count  [released_count clock_tap_south_west $leg_count]

$root_net setSigType CLOCK
foreach iterm [loads $root_net] {
    $iterm disconnect
}
set stem_net [trunk_run clock_trunk_stem [list $root_x $root_y] [list $centre_x $centre_y] $stem_count $root_net]
set tap_nets {}
foreach side {west east} arm_x [list $west_x $east_x] {
    set arm_net [trunk_run clock_trunk_$side [list $centre_x $centre_y] [list $arm_x $centre_y] $arm_count $stem_net]
    foreach level {south north} {
        set quadrant ${level}_$side
        set tap_net [trunk_run clock_tap_$quadrant [list $arm_x $centre_y] [dict get $taps $quadrant] $leg_count $arm_net]
        foreach iterm [dict get $sinks $quadrant] {
            $iterm connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
        report_tap clk_core $quadrant [dict get $sinks $quadrant] [dict get $taps $quadrant]
    }
}
utl::info FLW 953 "clk_core trunk of [llength $::trunk_cells] $trunk_cell: $stem_count on the stem, $arm_count on each arm, $leg_count on each leg."

# -----------------------------------------------------------------------------
# Read clock trunks
# -----------------------------------------------------------------------------
# Each read clock's gated registers lie in two groups, beside the south and
# the north band at the west end of its die's bands, with the pin between
# them. A leg runs from the gate along the edge strip to a tap at the centre
# of each group, both legs with the same number of buffers.
foreach port {clk_rda clk_rdb} prefix {clock_rda clock_rdb} {
    set mux [[lindex [loads [[$block findBTerm $port] getNet]] 0] getInst]
    set gates {}
    foreach load [loads [output_net $mux]] {
        if {[string match sg13g2_*lgcp* [[[$load getInst] getMaster] getName]]} {
            lappend gates [$load getInst]
        }
    }
    if {[llength $gates] != 1} {
        utl::error FLW 955 "$port has [llength $gates] clock gates behind its root mux, not one."
    }
    set gate [lindex $gates 0]
    set gated_net [output_net $gate]
    lassign [$gate getLocation] gate_x gate_y

    set groups [dict create south {} north {}]
    foreach iterm [loads $gated_net] {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [expr {$y < $gate_y ? "south" : "north"}] $iterm
    }
    set leg_count 1
    dict for {level iterms} $groups {
        lassign [centre_of $iterms] x y
        set leg_count [expr {max($leg_count, [segments [expr {abs($x - $gate_x) + abs($y - $gate_y)}]])}]
    }
    set leg_count [released_count ${prefix}_south $leg_count]

    $gated_net setSigType CLOCK
    foreach iterm [loads $gated_net] {
        $iterm disconnect
    }
    dict for {level iterms} $groups {
        set point [centre_of $iterms]
        set tap_net [trunk_run ${prefix}_$level [list $gate_x $gate_y] $point $leg_count $gated_net]
        foreach iterm $iterms {
            $iterm connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
        report_tap $port $level $iterms $point
    }
}

detailed_placement
foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
}

# The tap nets are left free for the tree builder. Trunk wires are twice as
# wide and twice as far apart as the rule.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set fixed_nets {}
foreach net $::trunk_nets {
    if {[$net getName] in $tap_nets} continue
    lappend fixed_nets $net
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [concat $::trunk_cells $fixed_nets]
