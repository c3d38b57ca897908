# =============================================================================
# write_liberty.tcl  -  timing model of one mode at one corner
# =============================================================================

source [file join [file dirname [info script]] view_corners.tcl]

# With several corners loaded the model takes the slow clock-to-output at
# every corner, so each corner is written in a session of its own.
set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
lassign [dict get $view_corners $corner] cells memory process voltage temperature

# -----------------------------------------------------------------------------
# Liberty text
# -----------------------------------------------------------------------------
proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Index of the brace that closes the group opened at open
proc group_end {text open} {
    set depth 0
    set position $open
    while {[regexp -start $position -indices {[{}]} $text at]} {
        set at [lindex $at 0]
        if {[string index $text $at] eq "\{"} {
            incr depth
        } elseif {[incr depth -1] == 0} {
            return $at
        }
        set position [expr {$at + 1}]
    }
    error "unbalanced group at $open"
}

# {first last} of a pin group, from its line to its closing brace
proc pin_range {text pin} {
    set open [string first "pin(\"$pin\") \{" $text]
    if {$open < 0} {
        error "no pin $pin in the model"
    }
    set first [expr {[string last "\n" $text $open] + 1}]
    return [list $first [group_end $text [string first "\{" $text $open]]]
}

# Timing groups of a pin, each as whole lines, with their ranges in the text
proc timing_groups {text pin} {
    lassign [pin_range $text $pin] first last
    set groups {}
    set position $first
    while {[set open [string first "timing() \{" $text $position]] >= 0 && $open < $last} {
        set start [expr {[string last "\n" $text $open] + 1}]
        set end   [expr {[group_end $text [string first "\{" $text $open]] + 1}]
        lappend groups [list $start $end [string range $text $start $end]]
        set position $end
    }
    return $groups
}

# Groups of a pin with their table templates renamed after prefix, and the
# renamed template definitions
proc moved_groups {text pin prefix} {
    set groups {}
    set names {}
    foreach group [timing_groups $text $pin] {
        set body [lindex $group 2]
        lappend names {*}[regexp -all -inline {template_\d+} $body]
        regsub -all {\((template_\d+)\)} $body "(${prefix}_\\1)" body
        lappend groups $body
    }
    set templates [dict create]
    foreach name [lsort -unique $names] {
        set open [string first "lu_table_template($name) \{" $text]
        if {$open < 0} {
            error "no template $name in the model"
        }
        set start [expr {[string last "\n" $text $open] + 1}]
        set definition [string range $text $start [expr {[group_end $text [string first "\{" $text $open]] + 1}]]
        dict set templates ${prefix}_$name [string map [list "($name)" "(${prefix}_$name)"] $definition]
    }
    return [list $groups $templates]
}

# Largest entry of one constraint over the groups of one timing type
proc constraint_peak {groups kind edge} {
    set peak ""
    foreach group $groups {
        if {![string match "*timing_type : $kind;*" $group]} continue
        set pattern [string map [list EDGE $edge] {EDGE_constraint\([^)]*\) \{[^\}]*values\(([^)]*)\)}]
        if {![regexp $pattern $group -> values]} continue
        foreach number [regexp -all -inline {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?} $values] {
            if {$peak eq "" || $number > $peak} {
                set peak $number
            }
        }
    }
    return $peak
}

# -----------------------------------------------------------------------------
# Design at one corner
# -----------------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $views/lib/${sram}_$memory.lib
read_db $database
read_spef $views/dibang_rwv_$corner.spef
report_parasitic_annotation

# -----------------------------------------------------------------------------
# Mode constraints
# -----------------------------------------------------------------------------
# The copy of the constraints has no set_driving_cell. The model would count
# the clock port's driver into every arc, and the chip's own driver would then
# be counted twice.
set ::clock_tree_built 1
read_sdc $views/sdc/$mode.sdc

# -----------------------------------------------------------------------------
# Checks of the reset inputs
# -----------------------------------------------------------------------------
# The writer types every check of an input as setup or hold, recovery and
# removal at reset pins included. Inputs that reach a reset pin are found here
# with the cell pins at which each kind of their checks ends.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_name $source]
    }
}
set reset_inputs {}
set reset_ends   {}
set data_ends    {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $clock_ports} continue
    set ends {}
    foreach delay {max min} {
        lappend ends {*}[find_timing_paths -from $port -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    set roles [lmap end $ends { $end check_role }]
    if {"recovery" ni $roles && "removal" ni $roles} continue
    lappend reset_inputs $name
    foreach end $ends {
        set pin  [$end pin]
        set key  [list [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin lib_pin_name]]
        if {[$end check_role] in {recovery removal}} {
            dict set reset_ends $key 1
        } else {
            dict set data_ends $key 1
        }
    }
}
puts "Reset inputs: [join $reset_inputs {, }]"
puts "Recovery and removal at: [join [dict keys $reset_ends] {, }]"
puts "Other checks of them at: [join [dict keys $data_ends] {, }]"

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
set library [dict get $view_models $mode]_$corner
set model   $views/$library.lib
write_timing_model -library_name $library -cell_name dibang_rwv $model

# -----------------------------------------------------------------------------
# Recovery and removal arcs
# -----------------------------------------------------------------------------
# The reset inputs' arcs are written twice more: once with their other checks
# disabled, which leaves recovery and removal, and once with the reset pins'
# checks disabled. The first pair is retyped and both replace the merged arcs.
set text [read_text $model]
if {[llength $reset_inputs]} {
    set recovery_model $views/logs/${library}_recovery.lib
    set data_model     $views/logs/${library}_data.lib

    foreach key [dict keys $data_ends] {
        set_disable_timing -to [lindex $key 1] [get_lib_cells */[lindex $key 0]]
    }
    write_timing_model -library_name ${library}_recovery -cell_name dibang_rwv $recovery_model
    foreach key [dict keys $data_ends] {
        unset_disable_timing -to [lindex $key 1] [get_lib_cells */[lindex $key 0]]
    }

    foreach key [dict keys $reset_ends] {
        set_disable_timing -to [lindex $key 1] [get_lib_cells */[lindex $key 0]]
    }
    write_timing_model -library_name ${library}_data -cell_name dibang_rwv $data_model
    foreach key [dict keys $reset_ends] {
        unset_disable_timing -to [lindex $key 1] [get_lib_cells */[lindex $key 0]]
    }

    set recovery_text [read_text $recovery_model]
    set data_text     [read_text $data_model]
    set templates [dict create]
    foreach port $reset_inputs {
        lassign [moved_groups $recovery_text $port recovery] recovery_groups recovery_templates
        lassign [moved_groups $data_text $port data] data_groups data_templates
        set recovery_groups [lmap group $recovery_groups {
            string map {
                "timing_type : setup_rising;"  "timing_type : recovery_rising;"
                "timing_type : hold_rising;"   "timing_type : removal_rising;"
                "timing_type : setup_falling;" "timing_type : recovery_falling;"
                "timing_type : hold_falling;"  "timing_type : removal_falling;"
            } $group
        }]
        set templates [dict merge $templates $recovery_templates $data_templates]

        # The split must keep the merged arcs' worst values.
        set merged [lmap group [timing_groups $text $port] { lindex $group 2 }]
        foreach {kind split_kind} {setup_rising recovery_rising hold_rising removal_rising} {
            foreach edge {rise fall} {
                set whole [constraint_peak $merged $kind $edge]
                set parts [lsearch -all -inline -not [list \
                    [constraint_peak $recovery_groups $split_kind $edge] \
                    [constraint_peak $data_groups $kind $edge]] {}]
                set part [expr {[llength $parts] ? [tcl::mathfunc::max {*}$parts] : ""}]
                if {($whole eq "") != ($part eq "") || ($whole ne "" && abs($whole - $part) > 1e-5)} {
                    error "$port $kind $edge: merged peak '$whole', split peak '$part'"
                }
            }
        }

        set groups [lreverse [timing_groups $text $port]]
        set insert_at [lindex [pin_range $text $port] 1]
        set insert_at [expr {[string last "\n" $text $insert_at] + 1}]
        set text [string range $text 0 $insert_at-1][join [concat $recovery_groups $data_groups] ""][string range $text $insert_at end]
        foreach group $groups {
            lassign $group start end
            set text [string replace $text $start $end]
        }
    }

    set last_template [string last "lu_table_template(" $text]
    set after_templates [expr {[group_end $text [string first "\{" $text $last_template]] + 2}]
    set text [string range $text 0 $after_templates-1][join [dict values $templates] ""][string range $text $after_templates end]
    file delete $recovery_model $data_model
}

# -----------------------------------------------------------------------------
# Header and operating conditions
# -----------------------------------------------------------------------------
# Both modes name the cell dibang_rwv, so that the chip's netlist links to
# either one. A chip timing run reads the model of its own mode only.
set header [join [list \
    "/* $library.lib, $mode mode at the $corner corner ($cells)" \
    " * Generated by make views from the routed layout and constraints/$mode.sdc" \
    " * without set_driving_cell. Cell dibang_rwv, one mode read at a time." \
    " * Checks that end at reset pins are recovery and removal arcs. */"] "\n"]
regsub {^(/\*[^\n]*\*/\n)?} $text "&$header\n" text

# The model carries no operating conditions, so the corner's are added after
# the nominal values for the chip's timer to pick them up.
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
