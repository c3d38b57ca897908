# =============================================================================
# pdn.tcl  -  supply grid over cells and SRAMs
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins, which the chip feeds from
# TopMetal2 where it crosses them. Metal1 rails and Metal5 straps both run
# east to west, so each joins the grid at the TopMetal1 straps.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core_grid -layer Metal5    -width 2.20 -pitch 37.80 -offset 9.45
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width 4.00 -pitch 75.60 -offset 18.90

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# VDD!, VDDARRAY! and VSS! are upright Metal4 bars, VDD! only 38.8 um tall, so
# the Metal5 straps over an SRAM repeat every 18.9 um to cross each bar twice.
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} \
    -voltage_domains CORE -grid_over_boundary

add_pdn_stripe  -grid sram_grid -layer Metal5 -width 2.20 -pitch 18.90 -offset 4.00

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
