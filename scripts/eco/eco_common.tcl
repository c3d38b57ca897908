# =============================================================================
# eco_common.tcl  -  queries shared by the ECO stages
# =============================================================================

set ::eco_block [ord::get_db_block]
set ::eco_dbu   [$::eco_block getDbUnitsPerMicron]
set ::eco_dir   $::env(ECO_DIR)

# Instance names in the database escape their brackets
proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
    string map {\\[ [ \\] ]} $name
}

# Registers by their name without the synthesis suffix
proc index_registers {} {
    set ::eco_registers_by_name {}
    foreach inst [$::eco_block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        set name [plain_name [$inst getName]]
        dict set ::eco_registers_by_name [lindex [split $name \$] 0] $inst
    }
}

proc register_inst {name} {
    if {![dict exists $::eco_registers_by_name $name]} {
        utl::error FLW 950 "Register $name is not in the database."
    }
    dict get $::eco_registers_by_name $name
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

proc is_port_net {net} {
    expr {[llength [$net getBTerms]] > 0}
}

# Nets of one signal: up from a net through buffers to its source, then down
# through every buffer below it. Port nets are left out, since a port keeps
# its own buffer.
proc signal_nets {net} {
    set source $net
    while 1 {
        set driver [driver_iterm $source]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set above [[$inst findITerm A] getNet]
        if {$above eq "NULL"} break
        set source $above
    }
    set found {}
    set queue [list $source]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {![is_port_net $current]} {
            lappend found $current
        }
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set below [[$inst findITerm X] getNet]
            if {$below ne "NULL"} {
                lappend queue $below
            }
        }
    }
    return $found
}

# Nets of a signal that drive no buffer, so that a new load slows no other
# branch of the tree; all of them where none is such a leaf
proc leaf_nets {nets} {
    set leaves {}
    foreach net $nets {
        set drives_buffer 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set drives_buffer 1
                break
            }
        }
        if {!$drives_buffer} {
            lappend leaves $net
        }
    }
    if {![llength $leaves]} {
        return $nets
    }
    return $leaves
}

# The net of a signal whose driver lies nearest a point, among those with
# fewer than limit loads; the nearest of all when none has room.
proc nearest_net {nets point limit} {
    set best ""
    set best_free ""
    foreach net $nets {
        set driver [driver_iterm $net]
        if {$driver eq ""} continue
        set gap [distance [center_of [$driver getInst]] $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap]
        }
        if {[input_count $net] < $limit && ($best_free eq "" || $gap < [lindex $best_free 1])} {
            set best_free [list $net $gap]
        }
    }
    if {$best_free ne ""} {
        return [lindex $best_free 0]
    }
    lindex $best 0
}

# Instances of the start database, to tell new cells from old
proc start_instances {} {
    set ::eco_start_names {}
    set channel [open $::eco_dir/start_instances.txt]
    while {[gets $channel name] >= 0} {
        dict set ::eco_start_names $name 1
    }
    close $channel
}

proc is_new_inst {inst} {
    expr {![dict exists $::eco_start_names [$inst getName]]}
}

proc new_insts {} {
    set found {}
    foreach inst [$::eco_block getInsts] {
        if {[is_new_inst $inst] && ![string match FILLER_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc stage_db {name} {
    write_db $::eco_dir/$name.odb
    utl::info FLW 951 "Wrote $::eco_dir/$name.odb."
}
