# =============================================================================
# edit.tcl  -  faults laid on a good clock tree
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# North-west tap of clk_core on a delay cell
# -----------------------------------------------------------------------------
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set swapped 0
foreach inst [$block getInsts] {
    if {[string match clock_tap_north_west_* [$inst getName]]} {
        $inst setDoNotTouch 0
        $inst swapMaster $delay_cell
        incr swapped
    }
}
if {$swapped == 0} {
    error "No north-west tap buffer of clk_core found to swap."
}

# -----------------------------------------------------------------------------
# One ring register without a clock
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[string match u_ring_node.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
    }
}
