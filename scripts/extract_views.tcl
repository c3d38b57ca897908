# =============================================================================
# extract_views.tcl  -  parasitics of the routed layout by corner
# =============================================================================

source [file join [file dirname [info script]] view_corners.tcl]

# -----------------------------------------------------------------------------
# Routed layout
# -----------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_def $::env(VIEWS_DEF)

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

write_spef $views/dibang_rwv_typ.spef

# The platform's rules are nominal only. The slow and fast parasitics take
# every capacitance times 1.12 and 0.88, the spread of the PDK's minimum and
# maximum rule sets, as sign-off does, and keep the nominal resistance.
# adjust_rc scales the extracted values, not the last adjusted ones.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $views/dibang_rwv_slow.spef

adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $views/dibang_rwv_fast.spef
