# =============================================================================
# regions.tcl  -  placement regions of the queue and arbiters
# =============================================================================

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    expr {round($value * $::dbu)}
}

# Registers carry their unit in the flat instance name, gates do not, so each
# region takes the registers of its unit and the placer pulls the gates after
# them. Brackets in the names are escaped, hence the plain copy.
proc unit_cells {block pattern} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        utl::error FLW 960 "No cell matches $pattern."
    }
    return $cells
}

# -----------------------------------------------------------------------------
# Boxes
# -----------------------------------------------------------------------------
# The boxes are in um and come from the first placement of release 2.0 without
# regions. The grading queue sat 200 um south of the pair registers, pulled
# towards its record pins, so its box straddles the north edge of the pair
# registers, below the slot states that the scanner searches. The half
# arbiters spread over 500 um across the middle of the core and over two
# quadrants of the clk_core trunk, so each box lies halfway between its die's
# tracks and engines and the locator, on its own side of the trunk. A box
# holds its unit's registers at about 0.5 of its area.
#
#   region          x1      y1      x2      y2      pattern
set regions {
    record_queue    1190    430     1520    600     {^u_record_queue\.}
    half_arbiter_a  1175    1320    1335    1440    {^g_half\[0\]\.u_arbiter\.}
    half_arbiter_b  1577    1275    1737    1395    {^g_half\[1\]\.u_arbiter\.}
}

# -----------------------------------------------------------------------------
# Regions and groups
# -----------------------------------------------------------------------------
# Inclusive regions bind their own cells and leave the area open to the rest
# in global placement. The legalizer keeps every other cell out of a region
# of any type, which would push the pair registers and the locator away from
# these units, so regions_release.tcl removes the regions before it runs.
foreach {name x1 y1 x2 y2 pattern} $regions {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set cells [unit_cells $block $pattern]
    foreach inst $cells {
        $group addInst $inst
    }
    utl::info FLW 961 [format "Region %-15s (%.0f, %.0f) to (%.0f, %.0f) with %d cells" \
        $name $x1 $y1 $x2 $y2 [llength $cells]]
}
