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

# -----------------------------------------------------------------------------
# Bank 3 SRAM clocked with its capture registers
# -----------------------------------------------------------------------------
set sram    [$block findInst {u_ref_buffer.g_bank\[3\].u_bank.u_sram.u_macro}]
set capture ""
foreach inst [$block getInsts] {
    if {[string match {u_ref_buffer.g_bank\\\[3\\\].u_bank.g_feeder*.capture_data*} [$inst getName]]
        && [$inst findITerm CLK] ne "NULL"} {
        set capture $inst
        break
    }
}
if {$sram eq "NULL" || $capture eq ""} {
    error "No bank 3 SRAM or capture register found."
}
set sram_clock [$sram findITerm A_CLK]
$sram_clock disconnect
$sram_clock connect [[$capture findITerm CLK] getNet]
