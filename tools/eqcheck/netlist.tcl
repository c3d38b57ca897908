# =============================================================================
# netlist.tcl  -  placed netlist for the equivalence check
# =============================================================================

read_db $::env(EQCHECK_DB)
write_verilog $::env(EQCHECK_PLACED)

# -----------------------------------------------------------------------------
# Copy without scan outputs
# -----------------------------------------------------------------------------
# The RTL ties scan_out low and the layout drives it from the chains, so the
# ports are compared in neither design.
set block   [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 16} {
    error "expected 16 scan_out ports, found $removed"
}
write_verilog $::env(EQCHECK_NETLIST)
