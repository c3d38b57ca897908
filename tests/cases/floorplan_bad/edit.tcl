# =============================================================================
# edit.tcl  -  faults laid on a good placed design
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Bank 1 turned, pins away from its band
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {bank\D*?1\D} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
}

# -----------------------------------------------------------------------------
# A cell 5 um from the pin edge of bank 0
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {bank\D*?0\D} [$inst getName]]} {
        set bank0 [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$bank0 xMin] + 100 * $dbu}] [expr {[$bank0 yMax] + 5 * $dbu}]
        break
    }
}

# -----------------------------------------------------------------------------
# clk_rda on the north edge
# -----------------------------------------------------------------------------
set die [$block getDieArea]
place_pin -pin_name clk_rda -layer Metal2 -pin_size {0.2 1.0} -force_to_die_boundary \
    -location [list 1000 [expr {[$die yMax] / double($dbu)}]]

# -----------------------------------------------------------------------------
# Chain 3 cut after its first flop
# -----------------------------------------------------------------------------
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set first ""
while {$first eq ""} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set first $inst
        } else {
            set net [[$inst findITerm X] getNet]
        }
    }
}
foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
    }
}
