# =============================================================================
# place_checks.tcl  -  stops the flow on a faulty placement
# =============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
with_output_to_variable setup_report { check_setup -unconstrained_endpoints -verbose }
if {[regexp {(\d+) unconstrained endpoint} $setup_report -> count] && $count > 0} {
    puts $setup_report
    lappend faults "$count unconstrained endpoints"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# A macro must be fixed, inside the core, on the manufacturing grid, in an
# orientation that keeps its pins on a long edge, and clear of the others.
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "$name is in orientation [$inst getOrient]"
    }
    foreach {other x1 y1 x2 y2} $boxes {
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
# Cells are not yet on their rows, so the grid is checked as drawn and every
# supply pin by its net.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "$net grid: $message"
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
        puts "Placement fault: $fault"
    }
    utl::error FLW 940 "[llength $faults] placement faults."
}
utl::info FLW 941 "Constraints, macros and supplies checked."
