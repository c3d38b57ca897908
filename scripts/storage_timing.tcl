# =============================================================================
# storage_timing.tcl  -  hold and clock slew at the read-back storage
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist
set out      $::env(STORAGE_DIR)
set mode     $::env(STORAGE_MODE)
set corner   $::env(STORAGE_CORNER)
file mkdir $out

set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
}
read_db $::env(STORAGE_DB)
read_spef $::env(STORAGE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------
set read_ports   [get_ports {rda_data* rda_valid* rdb_data* rdb_valid*}]
set pin_regs     [get_cells -quiet {g_die*u_front_end.pin_data* g_die*u_front_end.pin_valid*}]
set storage_regs [get_cells -quiet {g_die*u_fifo.storage*}]
set entry_gates  [get_cells -quiet {g_die*u_fifo.g_entry*u_gate.u_cell}]

proc pins_of {cells name} {
    set pins {}
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

if {[llength $pin_regs] != 144 || [llength $storage_regs] != 4096} {
    puts "Error: expected 144 pin registers and 4096 storage registers, found [llength $pin_regs] and [llength $storage_regs]"
    exit 1
}

set groups [list \
    read_pins       [list -from $read_ports -to [pins_of $pin_regs D]] \
    pins_to_storage [list -from $pin_regs -to [pins_of $storage_regs D]] \
    storage_scan_in [list -to [pins_of $storage_regs SCD]]]
if {[llength $entry_gates] > 0} {
    lappend groups entry_enables [list -to [pins_of $entry_gates GATE]]
}

# -----------------------------------------------------------------------------
# Worst hold path of each group
# -----------------------------------------------------------------------------
set summary [open $out/summary.txt w]
puts $summary "$mode mode, $corner corner"
puts $summary [format "%-16s %9s  %s" "hold group" slack endpoint]
foreach {group arguments} $groups {
    set paths [find_timing_paths -path_delay min {*}$arguments -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $summary [format "%-16s %9s  %s" $group none "no constrained path"]
        continue
    }
    set path [lindex $paths 0]
    puts $summary [format "%-16s %9.3f  %s" $group [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay min {*}$arguments -fields {fanout cap slew} -digits 3 > $out/$group.txt
}

# -----------------------------------------------------------------------------
# Clock slew below the entry gates
# -----------------------------------------------------------------------------
# Worst transition of either edge at each gate output and storage clock pin
proc slew_figures {pins} {
    set worst 0.0
    set total 0.0
    set where ""
    foreach pin $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set total [expr {$total + $slew}]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    return [list [llength $pins] $worst [expr {$total / max(1, [llength $pins])}] $where]
}

puts $summary [format "\n%-16s %6s %9s %9s  %s" "clock slew" pins worst mean "worst pin"]
foreach {name pins} [list gate_outputs [pins_of $entry_gates GCLK] storage_clocks [pins_of $storage_regs CLK]] {
    if {[llength $pins] == 0} {
        puts $summary [format "%-16s %6d" $name 0]
        continue
    }
    lassign [slew_figures $pins] count worst mean where
    puts $summary [format "%-16s %6d %9.3f %9.3f  %s" $name $count $worst $mean $where]
}
close $summary
puts [read [open $out/summary.txt]]
