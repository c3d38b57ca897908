# =============================================================================
# write_liberty.tcl  -  timing model of the routed layout at one corner
# =============================================================================

source [file join [file dirname [info script]] view_corners.tcl]

# With several corners loaded the model takes the slow clock-to-output at
# every corner, so each corner is written in a session of its own.
set corner $::env(VIEWS_CORNER)
lassign [dict get $view_corners $corner] cells memory process voltage temperature

# -----------------------------------------------------------------------------
# Design at one corner
# -----------------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $views/lib/${sram}_$memory.lib
read_db $database
read_spef $views/dibang_rwv_$corner.spef
report_parasitic_annotation

# -----------------------------------------------------------------------------
# Functional constraints
# -----------------------------------------------------------------------------
# The copy of the constraints has no set_driving_cell. The model would count
# the clock port's driver into every arc, and the chip's own driver would then
# be counted twice.
set ::clock_tree_built 1
read_sdc $views/sdc/func.sdc

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
set model $views/dibang_rwv_$corner.lib
write_timing_model -library_name dibang_rwv_$corner -cell_name dibang_rwv $model

# The model carries no operating conditions, so the corner's are added after
# the nominal values for the chip's timer to pick them up.
set file [open $model]
set text [read $file]
close $file
set conditions [join [list \
    "  operating_conditions ($cells) \{" \
    "    process : $process;" \
    "    voltage : $voltage;" \
    "    temperature : $temperature;" \
    "  \}" \
    "  default_operating_conditions : $cells;"] "\n"]
if {![regsub {(\n  nom_voltage : [^\n]*\n)} $text "\\1$conditions\n" text]} {
    error "no nom_voltage in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file
