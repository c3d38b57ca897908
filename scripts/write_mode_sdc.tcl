# =============================================================================
# write_mode_sdc.tcl  -  mode constraints of the routed layout
# =============================================================================

source [file join [file dirname [info script]] view_corners.tcl]

set mode $::env(VIEWS_MODE)

# -----------------------------------------------------------------------------
# Design at every corner
# -----------------------------------------------------------------------------
# All corners are loaded so that the reference register of each port budget
# lies nearest the mean clock arrival at every corner.
define_corners {*}[dict keys $view_corners]
dict for {corner conditions} $view_corners {
    lassign $conditions cells memory
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $views/lib/${sram}_$memory.lib
}
read_db $database
foreach corner [dict keys $view_corners] {
    read_spef -corner $corner $views/dibang_rwv_$corner.spef
}

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set output $views/dibang_rwv_$mode.sdc
write_sdc -digits 4 $output

# -----------------------------------------------------------------------------
# Header and corner-free drivers
# -----------------------------------------------------------------------------
# The writer names the first corner's library in set_driving_cell, which
# would give the slow driver at every corner.
set file [open $output]
set text [read $file]
close $file
regsub -all {(set_driving_cell) -library \S+ } $text {\1 } text

set header [list \
    "# dibang_rwv_$mode.sdc, written from constraints/$mode.sdc on the routed layout" \
    "# Port delays count from the clock pin given by -reference_pin, the register" \
    "# nearest the mean clock arrival at every corner." \
    "#" \
    "# Mean clock arrival at the registers (ns):" \
    [format "#   %-10s %8s %8s %8s" clock {*}[dict keys $view_corners]]]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set means [lmap corner [dict keys $view_corners] { format %.3f [mean_clock_arrival $name $corner] }]
    lappend header [format "#   %-10s %8s %8s %8s" $name {*}$means]
}

set file [open $output w]
puts $file [join $header "\n"]
puts -nonewline $file $text
close $file
