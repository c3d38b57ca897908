# =============================================================================
# write_views.tcl  -  abstract and netlist of the routed layout
# =============================================================================

source [file join [file dirname [info script]] view_corners.tcl]

read_db $database

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Metal1 to Metal5 and TopMetal1 are blocked over the whole die, because the
# block leaves only TopMetal2 to the chip.
write_abstract_lef -bloat_occupied_layers $views/dibang_rwv.lef

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/dibang_rwv.v
