# =============================================================================
# trial_report.tcl  -  timing of a speed trial after global route
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist
set mode     $::env(TRIAL_MODE)
set out      $::env(TRIAL_OUT)
set sdc      $::env(TRIAL_SDC_DIR)/$mode.sdc
set corners  [expr {[info exists ::env(TRIAL_CORNERS)] ? $::env(TRIAL_CORNERS) : "slow fast"}]
file mkdir $out

set failures 0
proc verdict {name passed detail} {
    puts [format "%-4s  %-16s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc give_up {} {
    puts "$::failures report checks failed"
    exit 1
}

# -----------------------------------------------------------------------------
# Corners and design
# -----------------------------------------------------------------------------
# Setup is judged at the slow corner and hold at both, so a report without
# either corner cannot stand.
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(TRIAL_LIBS)/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(TRIAL_LIBS)/${sram}_fast_1p32V_m55C.lib]]
foreach corner {slow fast} {
    verdict corner_$corner [expr {$corner in $corners}] "corners given: $corners"
    if {$corner ni $corners} continue
    foreach file [dict get $libraries $corner] {
        verdict library_$corner [file readable $file] $file
    }
}
verdict constraints [file readable $sdc] $sdc
verdict database [file readable $::env(TRIAL_DB)] $::env(TRIAL_DB)
if {$failures} give_up

define_corners slow fast
dict for {corner files} $libraries {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_db $::env(TRIAL_DB)
read_sdc $sdc
source $platform/setRC.tcl

# Sign-off takes the slow corner at max RC, the capacitance of its rules times
# 1.12. TRIAL_CAP_SCALE gives the routing layers their values again at the
# slow corner with the capacitance scaled. Values that differ from the
# platform's are read as plain values, not as its fitted ones, and that alone
# moved the worst slack by 0.1 ns, so a scaled run is compared with a run
# scaled by 1.001, not with one on the platform's values.
set cap_scale ""
set estimate  "platform values"
if {[info exists ::env(TRIAL_CAP_SCALE)]} {
    set cap_scale $::env(TRIAL_CAP_SCALE)
    set estimate  "slow-corner layer values given again, capacitance times $cap_scale"
    set scaled 0
    set channel [open $platform/setRC.tcl]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $cap_scale}] -corner slow
            incr scaled
        }
    }
    close $channel
    verdict cap_scale [expr {$scaled >= 5}] "capacitance times $cap_scale on $scaled layers at the slow corner"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock tree and global route present
# -----------------------------------------------------------------------------
# Behind a built tree nearly every register clock pin hangs on a clock buffer
# or inverter. Before it they hang on the root muxes and clock gates.
set clock_pins 0
set buffered   0
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    incr clock_pins
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver getIoType] eq "OUTPUT" && [regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
            incr buffered
            break
        }
    }
}
set share [expr {$clock_pins ? double($buffered) / $clock_pins : 0.0}]
verdict clock_tree [expr {$share >= 0.95}] \
    [format "%d of %d register clock pins behind a clock buffer (%.1f%%)" $buffered $clock_pins [expr {100 * $share}]]

set routed [catch {estimate_parasitics -global_routing} message]
verdict global_route [expr {!$routed}] [expr {$routed ? $message : "parasitics estimated from the global routes"}]
if {$failures} give_up

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
# Registers keep their unit's instance path. Clock gates and cells that the
# flow added are given the unit of the first register that they reach.
set unit_rules {
    {Front end A}       {^g_die\[0\]\.u_front_end\.}
    {Front end B}       {^g_die\[1\]\.u_front_end\.}
    {Domain control}    {^g_die\[\d+\]\.u_domain_ctrl\.}
    {SRAM}              {^u_ref_buffer\.g_bank\[\d+\]\.u_bank\.u_sram\.}
    {Word feeder}       {^u_ref_buffer\.g_bank\[\d+\]\.u_bank\.g_feeder\[}
    {Bank}              {^u_ref_buffer\.g_bank\[\d+\]\.}
    {Reference buffer}  {^u_ref_buffer\.}
    {Slot table}        {^u_slot_table\.}
    {Compare}           {^g_track\[\d+\]\.u_track\.u_compare\.}
    {Track}             {^g_track\[\d+\]\.}
    {Syndrome engine}   {^g_(shared|single)_engine\[\d+\]\.}
    {Locator arbiter}   {^g_half\[\d+\]\.}
    {Locator}           {^u_locator\.}
    {Grader}            {^u_grader\.}
    {Grading queue}     {^u_record_queue\.}
    {Core registers}    {^u_core_regs\.}
    {Ring node}         {^u_ring_node\.}
    {Reset}             {^u_(core|ring)_reset_sync\.}
    {Clock root}        {^u_\w+_clock_mux\.}
}

proc unit_of_name {name} {
    set name [string map {\\ {}} $name]
    foreach {unit pattern} $::unit_rules {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return ""
}

proc unit_of_inst {inst {depth 0}} {
    set unit [unit_of_name [$inst getName]]
    if {$unit ne "" || $depth > 6} {
        return $unit
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set unit [unit_of_inst [$load getInst] [expr {$depth + 1}]]
            if {$unit ne ""} {
                return $unit
            }
        }
    }
    return ""
}

proc unit_of_pin {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return "port"
    }
    set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} {
        return "?"
    }
    set unit [unit_of_inst $inst]
    expr {$unit eq "" ? "?" : $unit}
}

proc location {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$::block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL"} {
        set iterm [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    }
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# -----------------------------------------------------------------------------
# Path facts
# -----------------------------------------------------------------------------
# Levels count the cells of the data path between its start and end cells,
# buffers among them. The span is the distance from the
# startpoint to the endpoint, the run the sum of the distances between the
# pins that the path passes.
proc clock_arrival {pin} {
    if {$pin eq "" || [get_property $pin is_port]} {
        return 0.0
    }
    set arrival [get_property $pin arrival_max_rise]
    expr {$arrival eq "" ? 0.0 : $arrival}
}

proc launch_clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    lindex [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock==1"] 0
}

proc path_facts {path} {
    set points [get_property $path points]
    set cells {}
    set run 0.0
    set last ""
    foreach point $points {
        set pin [get_property $point pin]
        set here [location $pin]
        if {$last ne ""} {
            set run [expr {$run + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
        if {![get_property $pin is_port]} {
            set inst [get_full_name [get_property $pin instance]]
            if {[lindex $cells end] ne $inst} {
                lappend cells $inst
            }
        }
    }
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set from  [location $start]
    set to    [location $end]
    set span  [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set ends {}
    foreach pin [list $start $end] {
        if {![get_property $pin is_port]} {
            lappend ends [get_full_name [get_property $pin instance]]
        }
    }
    set levels 0
    set buffers 0
    foreach name $cells {
        if {$name in $ends} continue
        incr levels
        set master [[[$::block findInst $name] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            incr buffers
        }
    }
    dict create start [get_full_name $start] end [get_full_name $end] \
        from_unit [unit_of_pin $start] to_unit [unit_of_pin $end] \
        levels $levels buffers $buffers \
        span $span run $run from $from to $to cells $cells \
        launch [clock_arrival [launch_clock_pin $start]] \
        capture [clock_arrival [get_property $path endpoint_clock_pin]] \
        slack [get_property $path slack]
}

# -----------------------------------------------------------------------------
# Slack by path group
# -----------------------------------------------------------------------------
# Every endpoint with its worst path in each group, read from the end format
# of the path report. A line that cannot be read stops the report.
proc endpoint_slacks {delay corner file} {
    report_checks -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 3 > $file
    set found {}
    set group ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
            continue
        }
        if {[regexp {^\s*(\S+)(?:\s+\([^()]*\))?\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> pin slack]} {
            if {$group eq ""} {
                verdict report_format 0 "endpoint line before any group in $file"
                give_up
            }
            lappend found [list $group $pin $slack]
            continue
        }
        if {[regexp {\((MET|VIOLATED)\)} $line]} {
            verdict report_format 0 "unread line in $file: $line"
            give_up
        }
    }
    close $channel
    return $found
}

proc group_table {rows} {
    set figures {}
    foreach row $rows {
        lassign $row group pin slack
        if {![dict exists $figures $group]} {
            dict set figures $group [list $slack 0.0 0 0]
        }
        lassign [dict get $figures $group] worst total failing count
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        incr count
        dict set figures $group [list $worst $total $failing $count]
    }
    return $figures
}

set summary [open $out/summary.txt w]
proc say {text} {
    puts $::summary $text
    puts $text
}

say "Trial timing, $mode mode, after global route on its parasitics estimate, [file tail $::env(TRIAL_DB)],\
 $estimate"
say ""
say [format "%-6s %-5s %-22s %9s %11s %8s %8s" check corner group worst total failing endpoints]
set rows_by_check {}
foreach {check delay corner} {setup max slow setup max fast hold min slow hold min fast} {
    set rows [endpoint_slacks $delay $corner $out/${check}_${corner}_endpoints.txt]
    if {![llength $rows]} {
        verdict report_rows 0 "no endpoint in the $check report at $corner"
        give_up
    }
    dict set rows_by_check $check/$corner $rows
    dict for {group facts} [group_table $rows] {
        lassign $facts worst total failing count
        say [format "%-6s %-5s %-22s %9.3f %11.3f %8d %8d" $check $corner $group $worst $total $failing $count]
    }
}

# -----------------------------------------------------------------------------
# Histogram of setup slack
# -----------------------------------------------------------------------------
# Each endpoint pin counts once, with its worst slack over the groups.
set worst_by_pin {}
foreach row [dict get $rows_by_check setup/slow] {
    lassign $row group pin slack
    if {![dict exists $worst_by_pin $pin] || $slack < [dict get $worst_by_pin $pin]} {
        dict set worst_by_pin $pin $slack
    }
}
# The bins run from the worst slack up to 0 and on to the near-critical
# bound, so that a layout that meets still shows how close its endpoints lie.
set near   [expr {[info exists ::env(TRIAL_NEAR_SLACK)] ? $::env(TRIAL_NEAR_SLACK) : 1.0}]
set slacks [dict values $worst_by_pin]
set worst  [tcl::mathfunc::min {*}$slacks]
set low    [expr {min(0.0, floor($worst * 10) / 10.0)}]
say ""
say "Setup slack histogram, slow corner, [llength $slacks] endpoints"
say [format "%-20s %8s" "slack (ns)" endpoints]
for {set bin $low} {$bin < $near - 1e-9} {set bin [expr {$bin + 0.1}]} {
    set top [expr {$bin + 0.1}]
    set count 0
    foreach slack $slacks {
        if {$slack >= $bin - 1e-9 && $slack < $top - 1e-9} {
            incr count
        }
    }
    say [format "%-20s %8d" [format "%+.1f to %+.1f" $bin $top] $count]
}
set above 0
set beyond 0
foreach slack $slacks {
    if {$slack >= 0} {
        incr above
    }
    if {$slack >= $near - 1e-9} {
        incr beyond
    }
}
say [format "%-20s %8d" [format ">= %+.1f" $near] $beyond]
say [format "%-20s %8d" ">= 0, all" $above]

# -----------------------------------------------------------------------------
# Endpoints by unit
# -----------------------------------------------------------------------------
# Endpoints below the marking bound are tabled by unit and marked in the
# picture. At the default of 0 these are the failing endpoints.
set mark_slack [expr {[info exists ::env(TRIAL_MARK_SLACK)] ? $::env(TRIAL_MARK_SLACK) : 0.0}]
set failing_paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $mark_slack -sort_by_slack]
set pairs {}
set marks [open $out/marks.txt w]
foreach path $failing_paths {
    set facts [path_facts $path]
    if {[dict get $facts slack] >= $mark_slack} continue
    set key [list [dict get $facts from_unit] [dict get $facts to_unit]]
    if {![dict exists $pairs $key]} {
        dict set pairs $key [list 0 1e9 0.0 0 0.0]
    }
    lassign [dict get $pairs $key] count worst_slack total levels span
    set slack [dict get $facts slack]
    dict set pairs $key [list [incr count] [expr {min($worst_slack, $slack)}] [expr {$total + $slack}] \
        [expr {max($levels, [dict get $facts levels])}] [expr {max($span, [dict get $facts span])}]]
    puts $marks [format "endpoint %s %.3f %.1f %.1f" [string map {\\ {}} [dict get $facts end]] $slack {*}[dict get $facts to]]
}
say ""
say [format "Setup endpoints below %+.2f ns by start and end unit, slow corner (span in um)" $mark_slack]
say [format "%-18s %-18s %7s %9s %11s %7s %9s" from to count worst total levels span]
foreach key [lsort -real -index 1 [lmap {key value} $pairs {list $key [lindex $value 1]}]] {
    set key [lindex $key 0]
    lassign [dict get $pairs $key] count worst_slack total levels span
    say [format "%-18s %-18s %7d %9.3f %11.3f %7d %9.0f" {*}$key $count $worst_slack $total $levels $span]
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
set worst_paths [lrange [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack] 0 19]
say ""
say "20 worst setup paths, slow corner (span and run in um, late clock arrivals in ns)"
say [format "%3s %8s %-18s %-18s %6s %7s %6s %6s %6s %7s  %s" "" slack from to levels buffers span run \
    launch capture "startpoint -> endpoint"]
set index 0
set details [open $out/worst_paths.txt w]
foreach path $worst_paths {
    incr index
    set facts [path_facts $path]
    say [format "%3d %8.3f %-18s %-18s %6d %7d %6.0f %6.0f %6.3f %7.3f  %s -> %s" $index [dict get $facts slack] \
        [dict get $facts from_unit] [dict get $facts to_unit] [dict get $facts levels] [dict get $facts buffers] \
        [dict get $facts span] [dict get $facts run] [dict get $facts launch] \
        [dict get $facts capture] \
        [string map {\\ {}} [dict get $facts start]] [string map {\\ {}} [dict get $facts end]]]
    puts $marks "path $index [join [lmap cell [dict get $facts cells] {string map {\\ {}} $cell}] { }]"
    puts $details [with_output_to_variable report {
        report_checks -path_delay max -corner slow -from [dict get $facts start] -to [dict get $facts end] \
            -fields {fanout cap slew} -digits 3
    }]
    puts $details $report
}
close $details
close $marks

# -----------------------------------------------------------------------------
# Named paths
# -----------------------------------------------------------------------------
proc worst_line {label delay corner args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        say [format "%-34s %-5s %-5s %9s" $label $delay $corner "no path"]
        return
    }
    set facts [path_facts [lindex $paths 0]]
    say [format "%-34s %-5s %-5s %9.3f %6d %6.0f  %s -> %s" $label $delay $corner [dict get $facts slack] \
        [dict get $facts levels] [dict get $facts span] \
        [string map {\\ {}} [dict get $facts start]] [string map {\\ {}} [dict get $facts end]]]
}

say ""
say "Named paths (slack in ns, levels, span in um)"
if {$mode eq "func"} {
    set sram_outputs [get_pins -hierarchical */A_DOUT*]
    set sram_inputs  [concat [get_pins -hierarchical */A_ADDR*] [get_pins -hierarchical */A_DIN*] \
        [get_pins -hierarchical */A_MEN] [get_pins -hierarchical */A_WEN] [get_pins -hierarchical */A_REN]]
    verdict sram_pins [expr {[llength $sram_outputs] == 512}] "[llength $sram_outputs] SRAM read data pins, 512 expected"
    foreach inst [lsort [lmap pin $sram_outputs {get_full_name [get_property $pin instance]}]] {
        if {[info exists seen($inst)]} continue
        set seen($inst) 1
        worst_line "SRAM read, [regsub {\.u_sram.*} [string map {\\ {}} $inst] {}]" max slow \
            -through [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    }
    worst_line "SRAM inputs" max slow -to $sram_inputs
    worst_line "SRAM inputs" min fast -to $sram_inputs

    set fmt_inputs  [get_ports {fmt_ref_valid fmt_ref_data[*] fmt_ref_track[*] fmt_ref_pair[*] fmt_rec_ready}]
    set fmt_outputs [get_ports {fmt_ref_ready fmt_rec_valid fmt_rec_data[*]}]
    worst_line "Formatter inputs" max slow -from $fmt_inputs
    worst_line "Formatter inputs" min fast -from $fmt_inputs
    worst_line "Formatter outputs" max slow -to $fmt_outputs
    worst_line "Formatter outputs" min fast -to $fmt_outputs
    worst_line "Read channel A inputs" max slow -from [get_ports {rda_data[*] rda_valid[*]}]
    worst_line "Read channel A inputs" min fast -from [get_ports {rda_data[*] rda_valid[*]}]
    worst_line "Read channel B inputs" max slow -from [get_ports {rdb_data[*] rdb_valid[*]}]
    worst_line "Read channel B inputs" min fast -from [get_ports {rdb_data[*] rdb_valid[*]}]

    set core_release [get_pins -hierarchical u_core_reset_sync.*/Q]
    verdict reset_stage [expr {[llength $core_release] > 0}] "[llength $core_release] core reset release pins"
    worst_line "Core reset recovery" max slow -from [get_cells -of_objects $core_release]
    worst_line "Core reset removal" min fast -from [get_cells -of_objects $core_release]
} else {
    worst_line "Scan inputs" max slow -from [get_ports {scan_in[*]}]
    worst_line "Scan inputs" min fast -from [get_ports {scan_in[*]}]
    worst_line "Scan outputs" max slow -to [get_ports {scan_out[*]}]
    worst_line "Reset ports, recovery" max slow -from [get_ports {rst_core_n rst_ring_n}]
    worst_line "Reset ports, removal" min fast -from [get_ports {rst_core_n rst_ring_n}]
}

# -----------------------------------------------------------------------------
# Clock arrival at register clock pins
# -----------------------------------------------------------------------------
set latencies {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || $arrival eq ""} continue
    dict lappend latencies [get_property [lindex $clocks 0] name] $arrival
}
say ""
say "Clock arrival at register clock pins, slow corner, global route estimate"
say [format "%-10s %7s %8s %8s %8s %8s" clock sinks min max mean skew]
foreach clock [lsort [dict keys $latencies]] {
    set values [dict get $latencies $clock]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    say [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f" $clock [llength $values] $low $high \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
}
close $summary

if {$failures} give_up
