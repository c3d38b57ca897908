# =============================================================================
# check_floorplan.tcl  -  placed design against floorplan and scan targets
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc verdict {name passed detail} {
    puts [format "%-4s  %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    expr {$value / $::dbu}
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
set settings {}
set channel [open $::env(CHECK_CONFIG)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*[:?+]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel

proc setting {settings name} {
    if {![dict exists $settings $name]} {
        return ""
    }
    dict get $settings $name
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# Utilization is held to 52% within 2 points. The placed design lacks the
# clock trees and hold buffers that come later, and one syndrome engine
# moves the figure by about half a point.
set utilization_target    52.0
set utilization_tolerance  2.0
set aspect_target          1.5
set aspect_tolerance       0.01
set keepout_least         20.0
set column_inset         150.0
set chain_count           16
set chain_spread          0.10
set top_signal_layer      Metal5

set edges {
    west  {rda_* clk_rda}
    east  {rdb_* clk_rdb}
    south {fmt_* clk_core rst_core_n}
    north {ring_* clk_ring rst_ring_n clk_scan test_mode scan_en scan_in* scan_out*}
}

# -----------------------------------------------------------------------------
# Core, aspect and utilization
# -----------------------------------------------------------------------------
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, %.3f:1 (target %.1f:1)" $core_width $core_height $aspect $aspect_target]

set cell_area  0.0
set macro_area 0.0
set cells      {}
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2; target %.0f%% +- %.0f)" \
        $utilization $cell_area $macro_area $utilization_target $utilization_tolerance]

# -----------------------------------------------------------------------------
# SRAM columns and orientation
# -----------------------------------------------------------------------------
# Each column holds banks in order from south to north, MX, R0, MX, R0.
set columns {west {} east {}}
foreach inst $macros {
    set box [$inst getBBox]
    set side [expr {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax] ? "west" : "east"}]
    regexp {bank\D*?(\d+)} [$inst getName] -> bank
    dict lappend columns $side [list [um [$box yMin]] $bank [$inst getOrient] $inst]
}
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"
foreach {side first_bank} {west 0 east 4} {
    set column [lsort -real -index 0 [dict get $columns $side]]
    set orients [lmap entry $column { lindex $entry 2 }]
    set banks   [lmap entry $column { lindex $entry 1 }]
    set expected_banks [list $first_bank [expr {$first_bank + 1}] [expr {$first_bank + 2}] [expr {$first_bank + 3}]]
    verdict ${side}_orientation [expr {$orients eq {MX R0 MX R0} && $banks eq $expected_banks}] \
        "banks {$banks} in {$orients} from south to north"
    set insets {}
    foreach entry $column {
        set box [[lindex $entry 3] getBBox]
        lappend insets [um [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]]
    }
    set off [tcl::mathfunc::max {*}[lmap inset $insets { expr {abs($inset - $column_inset)} }]]
    verdict ${side}_inset [expr {$off < 1.0}] [format "%.2f um from the core edge" [lindex $insets 0]]
}

# -----------------------------------------------------------------------------
# Keep-outs on SRAM pin edges
# -----------------------------------------------------------------------------
# The pin edge is found from the macro's signal pins. No cell may lie closer
# to it than the keep-out.
set keepout [setting $settings RWV_SRAM_KEEPOUT]
verdict keepout_setting [expr {$keepout ne "" && $keepout >= $keepout_least}] "RWV_SRAM_KEEPOUT = $keepout um"

set intruders {}
set nearest   1e9
foreach inst $macros {
    set box [$inst getBBox]
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        lappend pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    }
    set mean_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
    set pins_up [expr {$mean_y > ([$box yMin] + [$box yMax]) / 2.0}]
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMax] <= [$box xMin] || [$cbox xMin] >= [$box xMax]} continue
        set gap [um [expr {$pins_up ? [$cbox yMin] - [$box yMax] : [$box yMin] - [$cbox yMax]}]]
        if {$gap < 0} continue
        set nearest [expr {min($nearest, $gap)}]
        if {$gap < $keepout_least - 1e-6} {
            lappend intruders "[$cell getName] [format %.2f $gap] um from [$inst getName]"
        }
    }
}
verdict keepout_cells [expr {[llength $intruders] == 0}] \
    [format "nearest cell %.2f um from a pin edge%s" $nearest \
        [expr {[llength $intruders] ? ", [llength $intruders] within $keepout_least um: [lrange $intruders 0 2]" : ""}]]

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
set misplaced {}
set placed    0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box  [$bterm getBBox]
    set distances [list \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set wanted ""
    foreach {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr placed
    if {$wanted ne $side} {
        lappend misplaced "$name on $side (wanted '$wanted')"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "$placed pins[expr {[llength $misplaced] ? ", [llength $misplaced] misplaced: [lrange $misplaced 0 4]" : " on their edges"}]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set tech      [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_layer [setting $settings MAX_ROUTING_LAYER]
set min_layer [setting $settings MIN_ROUTING_LAYER]
verdict layer_settings [expr {$max_layer eq $top_signal_layer && $min_layer in {Metal1 Metal2}}] \
    "signals on $min_layer to $max_layer"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend high_wires [$net getName]
            break
        }
    }
}
verdict signal_layers [expr {[llength $high_pins] + [llength $high_wires] == 0}] \
    "[llength $high_pins] pins and [llength $high_wires] nets above $top_signal_layer"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set supply_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
set supply_layers [lsort [dict keys $supply_layers]]
verdict supply_layers [expr {"TopMetal2" ni $supply_layers && "Metal5" in $supply_layers && "TopMetal1" in $supply_layers}] \
    "supply straps on {$supply_layers}"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Chains are traced from scan_in to scan_out through the scan data pins and
# any repair buffers. A flop belongs to the functional clock that its clock
# pin traces back to.
proc clock_ports {net} {
    if {[info exists ::clock_ports_of($net)]} {
        return $::clock_ports_of($net)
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
            set inputs [expr {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]] \
                ? [list [$driver findITerm CLK]] : [$driver getITerms]}]
            foreach input $inputs {
                if {[$input getIoType] ne "INPUT" || [$input getSigType] in {POWER GROUND}} continue
                set next [$input getNet]
                if {$next eq "NULL" || $next in $seen} continue
                lappend seen $next
                lappend queue $next
            }
        }
    }
    set ::clock_ports_of($net) $ports
    return $ports
}

proc domain_of {inst} {
    foreach port [clock_ports [[$inst findITerm CLK] getNet]] {
        if {$port in {clk_core clk_rda clk_rdb clk_ring}} {
            return $port
        }
    }
    return none
}

proc is_flop {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

# Loads of a net that carry scan data, seen through buffers and inverters,
# each with the number of inverters on its way.
proc scan_loads {net {inverted 0}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads [list flop $inst $inverted]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[scan_loads $out [expr {$inverted + ($kind eq "inv")}]]
            }
        }
    }
    return $loads
}

# The driver behind a net, through buffers: "port", "constant" or a cell.
proc source_of {net} {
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
            return [source_of [[$driver findITerm A] getNet]]
        }
        if {[string match sg13g2_tie* $master]} {
            return constant
        }
        return $driver
    }
    return none
}

# The second stage that a synchronizer's first stage feeds, or "". A first
# stage takes a port, a constant or a flop of another domain, and its output
# reaches nothing but the data pin of a flop of its own domain (and the scan
# path).
proc second_stage {inst} {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        return ""
    }
    set loads {}
    foreach bterm [$q_net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            lappend loads [$bterm getName]
        }
    }
    foreach iterm [$q_net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SCD"} continue
        lappend loads $iterm
    }
    if {[llength $loads] != 1 || [string match scan_out* [lindex $loads 0]]} {
        return ""
    }
    set load [lindex $loads 0]
    if {[catch {$load getMTerm}] || [[$load getMTerm] getName] ne "D"} {
        return ""
    }
    set second [$load getInst]
    if {![is_flop $second] || [domain_of $second] ne [domain_of $inst]} {
        return ""
    }
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source in {port constant}} {
        return $second
    }
    if {$source ne "none" && [is_flop $source] && [domain_of $source] ne [domain_of $inst]} {
        return $second
    }
    return ""
}

set require_scan [expr {[info exists ::env(CHECK_SCAN)] && $::env(CHECK_SCAN)}]
set flops {}
set plain {}
foreach inst $cells {
    if {![is_flop $inst]} continue
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    } else {
        lappend plain [$inst getName]
    }
}
verdict scan_flops [expr {[llength $plain] == 0}] \
    "[llength $flops] scan flops, [llength $plain] plain flops[expr {[llength $plain] ? ": [lrange $plain 0 2]" : ""}]"

set chains {}
set broken {}
set crossing {}
set sync_ends {}
set inversions 0
set first_stages 0
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend broken "scan_in\[$index\] missing"
        continue
    }
    set loads  [scan_loads [$scan_in getNet]]
    set length 0
    set domains {}
    set previous ""
    while {1} {
        if {[llength $loads] != 1} {
            lappend broken "chain $index splits or stops after $length flops"
            break
        }
        lassign [lindex $loads 0] kind target inverted
        if {$inverted % 2} {
            incr inversions
        }
        if {$previous ne ""} {
            set second [second_stage $previous]
            if {$second ne ""} {
                incr first_stages
            }
            if {$second ne "" && ($kind ne "flop" || $target ne $second)} {
                lappend sync_ends "[$previous getName] in chain $index"
            }
        }
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} {
                lappend broken "chain $index ends on $target"
            }
            break
        }
        incr length
        dict set domains [domain_of $target] 1
        set previous $target
        set loads [scan_loads [[$target findITerm Q] getNet]]
    }
    lappend chains [list $index [dict keys $domains] $length]
    if {[dict size $domains] != 1} {
        lappend crossing "chain $index spans {[dict keys $domains]}"
    }
}

if {$require_scan || [llength $broken] < $chain_count} {
    set lengths {}
    set outside_ring {}
    set stitched 0
    foreach chain $chains {
        lassign $chain index domains length
        puts [format "      chain %2d  %-10s %5d flops" $index [join $domains] $length]
        incr stitched $length
        if {$domains ne "clk_ring"} {
            lappend outside_ring $length
        }
    }
    verdict chain_count [expr {[llength $broken] == 0 && [llength $chains] == $chain_count}] \
        "[llength $chains] chains traced[expr {[llength $broken] ? ", faults: [lrange $broken 0 3]" : ""}]"
    verdict chain_cover [expr {$stitched == [llength $flops]}] \
        "$stitched of [llength $flops] scan flops on chains, $inversions links inverted by repair"
    if {[llength $outside_ring]} {
        set mean [expr {double([tcl::mathop::+ {*}$outside_ring]) / [llength $outside_ring]}]
        set spread [expr {max([tcl::mathfunc::max {*}$outside_ring] - $mean, $mean - [tcl::mathfunc::min {*}$outside_ring]) / $mean}]
        verdict chain_balance [expr {$spread <= $chain_spread}] \
            [format "chains outside clk_ring within %.1f%% of their mean of %.0f flops (limit %.0f%%)" \
                [expr {100 * $spread}] $mean [expr {100 * $chain_spread}]]
    }
    verdict chain_domains [expr {[llength $crossing] == 0}] \
        "[expr {[llength $crossing] ? [lrange $crossing 0 3] : "every chain in one clock domain"}]"
    verdict chain_synchronizers [expr {[llength $sync_ends] == 0}] \
        "$first_stages first stages, [expr {[llength $sync_ends] ? "[llength $sync_ends] not followed by their second stage: [lrange $sync_ends 0 3]" : "each followed by its second stage"}]"
} else {
    puts "      scan chains not stitched yet"
}

puts "$failures failed"
if {$failures} {
    exit 1
}
