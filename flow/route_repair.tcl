# =============================================================================
# route_repair.tcl  -  timing repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_detail.odb 5_1_grt.sdc
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(RWV_SDC_FILE)

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# The wires are extracted as the finishing report does, and the result is read
# into each corner on its own, because a single read leaves the fast corner
# a few ps off.
proc extract {label} {
    set spef $::env(RESULTS_DIR)/5_2_repair_$label.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_slack {label} {
    puts "Slack $label the repair, extracted"
    foreach side {max min} {
        report_worst_slack -$side -digits 3
        report_tns -$side -digits 3
    }
}

extract before
report_slack before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Each cell's master and place are noted first, so that new, resized and
# moved cells, and the nets on their pins, can be told afterwards. Cells keep
# their places in the repair, because every moved cell costs the routes of all
# its nets and the clock tree must stay as built.
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

foreach inst [$block getInsts] {
    set cells_before([$inst getName]) [cell_state $inst]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

global_route -start_incremental

set ::env(SETUP_SLACK_MARGIN) $::env(RWV_ROUTED_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(RWV_ROUTED_HOLD_MARGIN)
repair_timing_helper -skip_cell_moves

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
# Unchanged cells are locked while the new and resized ones find sites, so that
# nothing else moves.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cells_before($name)] && $cells_before($name) eq [cell_state $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        set changed_cell($name) 1
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 982 "[llength $changed] cells new, resized or moved by the repair."

# -----------------------------------------------------------------------------
# Incremental routing
# -----------------------------------------------------------------------------
# A net whose pins changed, or that reaches a changed cell, loses its wires and
# is routed again. The rest keep theirs.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name    [$net getName]
    set touched [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$touched} break
        set touched [info exists changed_cell([[$iterm getInst] getName])]
    }
    if {!$touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 983 "$rerouted nets to be routed again."

global_route -end_incremental
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_2_repair_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# Rerouted long nets can break the antenna rule again.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_repair_antennas.log
if {![design_is_routed]} {
    utl::error FLW 984 "The repaired design has unrouted nets."
}

extract after
report_slack after

orfs_write_db $::env(RESULTS_DIR)/5_2_repair.odb
