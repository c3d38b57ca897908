# =============================================================================
# eco_repair.tcl  -  slew, setup and hold on the touched nets
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lib $::env(ECO_SRAM_LIBS)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(ECO_DIR)/4_scan.odb
source scripts/eco/eco_common.tcl
start_instances
source $platform/setRC.tcl

set block $::eco_block

# The flow's constraints, with scan_en and test_mode free so that shift
# paths are repaired too, read again once the tree is propagated so that the
# port budgets count from the mean clock arrival
read_sdc constraints/dibang_rwv.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/dibang_rwv.sdc
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Touched nets only
# -----------------------------------------------------------------------------
# Every cell of the release and every net that no new cell reaches is held,
# so that repair can only buffer the touched nets and size the new cells.
set touched {}
foreach inst [new_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set touched $net 1
        }
    }
}
set held_insts 0
foreach inst [$block getInsts] {
    if {![is_new_inst $inst]} {
        $inst setDoNotTouch 1
        incr held_insts
    }
}
set held_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $touched $net] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
utl::info FLW 985 "[dict size $touched] touched nets; $held_insts cells and $held_nets nets held."

proc worst {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
        return "none"
    }
    format %.3f [get_property $path slack]
}

foreach corner {slow fast} {
    utl::info FLW 986 "Before repair, $corner: setup [worst max $corner], hold [worst min $corner]."
}

repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

foreach corner {slow fast} {
    utl::info FLW 987 "After repair, $corner: setup [worst max $corner], hold [worst min $corner]."
}

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# -----------------------------------------------------------------------------
# Legal sites for repair buffers
# -----------------------------------------------------------------------------
set held {}
foreach inst [$block getInsts] {
    if {[is_new_inst $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

utl::info FLW 988 "[llength [new_insts]] new cells after repair."
stage_db 5_repair
