# =============================================================================
# eco_route.tcl  -  incremental routing of the touched nets, and fill cells
# =============================================================================

read_db $::env(ECO_DIR)/5_repair.odb
source scripts/eco/eco_common.tcl
start_instances

set block $::eco_block
set_thread_count $::env(ECO_THREADS)
source flow/global_route.tcl

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
# Only the nets that reach a new cell lose their wires. Every other net keeps
# the routing of the release.
global_route -start_incremental

set touched {}
foreach inst [new_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set touched $net 1
        }
    }
}
set rerouted 0
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::info FLW 990 "[dict size $touched] touched nets, $rerouted of them had wires."

global_route -end_incremental -congestion_report_file $::eco_dir/congestion.rpt

# -----------------------------------------------------------------------------
# Detailed routing and antennas
# -----------------------------------------------------------------------------
detailed_route -output_drc $::eco_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas
    detailed_route -output_drc $::eco_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
set violations [check_antennas]
if {$violations} {
    utl::warn FLW 991 "$violations antenna violations left."
}
stage_db 6_route

# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_RESULTS)/5_route.odb
utl::info FLW 992 "Wrote $::env(ECO_RESULTS)/5_route.odb."
