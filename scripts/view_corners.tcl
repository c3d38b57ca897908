# =============================================================================
# view_corners.tcl  -  corners of the delivered timing views
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist
set views    $::env(VIEWS_DIR)
set database $::env(VIEWS_DB)

# The PDK has no SRAM model at -40 C, so the fast corner takes the SRAM model
# at 1.32 V and -55 C beside the cells at -40 C.
#                 cells             SRAM              process  voltage  temperature
set view_corners {
    slow  {slow_1p08V_125C   slow_1p08V_125C   1        1.08     125}
    typ   {typ_1p20V_25C     typ_1p20V_25C     1        1.20     25}
    fast  {fast_1p32V_m40C   fast_1p32V_m55C   1        1.32     -40}
}

# Library name of each mode's timing model, before the corner
set view_models {
    func   dibang_rwv
    shift  dibang_rwv_shift
}
