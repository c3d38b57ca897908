# =============================================================================
# macros.tcl  -  SRAM columns and their keep-outs
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Banks by name
# -----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {bank\D*?(\d+)} [$inst getName] -> bank]} {
        utl::error FLW 901 "Macro [$inst getName] carries no bank number."
    }
    dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 902 "Expected SRAM banks 0 to 7, found [lsort -integer [dict keys $banks]]."
}

set master  [[dict get $banks 0] getMaster]
set width   [expr {[$master getWidth] / double($dbu)}]
set height  [expr {[$master getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Column positions
# -----------------------------------------------------------------------------
# Each column stands RWV_SRAM_COLUMN_INSET in from its core edge. From south
# to north a column holds a bank with pins up on the core edge, a logic band,
# two banks back to back with pins facing out, a second band and a bank with
# pins down on the north edge. Positions are snapped to sites and rows.
# The middle banks stand RWV_SRAM_PAIR_GAP apart, because abutted they break
# the Metal2 and NWell spacing rules between their edge shapes.
proc snap {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

set inset    $::env(RWV_SRAM_COLUMN_INSET)
set west_x   [snap [expr {$core_lx + $inset}] $core_lx $site_width]
set east_x   [snap [expr {$core_ux - $inset - $width}] $core_lx $site_width]
set pair_gap [expr {ceil($::env(RWV_SRAM_PAIR_GAP) / $row_height - 1e-6) * $row_height}]
set band     [expr {($core_uy - $core_ly - 4 * $height - $pair_gap) / 2.0}]
set middle_y [snap [expr {$core_ly + $height + $band}] $core_ly $row_height]
set north_y  [expr {$core_uy - $height}]

set levels [list \
    0 $core_ly                                MX \
    1 $middle_y                               R0 \
    2 [expr {$middle_y + $height + $pair_gap}] MX \
    3 $north_y                                R0]

foreach {level y orientation} $levels {
    foreach {column x} [list 0 $west_x 4 $east_x] {
        set inst [dict get $banks [expr {$column + $level}]]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus LOCKED
    }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# A hard keep-out of RWV_SRAM_KEEPOUT lies along every pin edge, where the
# capture and write registers crowd, and a narrow one along the other sides.
set keepout   $::env(RWV_SRAM_KEEPOUT)
set side_halo $::env(RWV_SRAM_SIDE_HALO)

proc blockage {block dbu x1 y1 x2 y2} {
    odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

dict for {bank inst} $banks {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MX"} {
        blockage $block $dbu $x1 $y2 $x2 [expr {$y2 + $keepout}]
    } else {
        blockage $block $dbu $x1 [expr {$y1 - $keepout}] $x2 $y1
    }
    blockage $block $dbu [expr {$x1 - $side_halo}] $y1 $x1 $y2
    blockage $block $dbu $x2 $y1 [expr {$x2 + $side_halo}] $y2
    if {$bank % 4 == 1} {
        blockage $block $dbu $x1 $y2 $x2 [expr {$y2 + $pair_gap}]
    }
    utl::info FLW 903 [format "Bank %d %-28s %s at (%.2f, %.2f)" $bank [$inst getName] [$inst getOrient] $x1 $y1]
}
