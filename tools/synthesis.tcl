# =============================================================================
# synthesis.tcl  -  gatesyn synthesis of dibang_rwv
# =============================================================================

# gatesyn tools/synthesis.tcl NETLIST MODULES SOURCES..
# MODULES is "flat" for the flow's netlist, or "modules" for the count by module.
lassign $argv netlist modules
set sources [lrange $argv 2 end]

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]

# The standard cells come first, since the first Liberty file sets the units.
# The SRAM is read from the flow's run-time copy with its output limit mended.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty build/flow/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
flow_source $platform/setRC.tcl

# Scan flops are swapped in by the layout flow, delay cells are placed by
# repair, and three-state cells have no use here. The only clock gate is the
# one with a test enable.
set_dont_use {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dlygate*
    sg13g2_ebufn*
    sg13g2_einvn*
}
set_tie_cells  -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# SYNDROME_ENGINES is chosen from the first count of the whole design: 8, 12
# and 16 engines gave 82,219, 82,711 and 83,058 cells, so 8 comes nearest the
# planned size.
set syndrome_engines 8

read_rtl -top dibang_rwv -parameter SYNDROME_ENGINES=$syndrome_engines -ignore_assertions {*}$sources

# Registers stay as written, with their own polarity, so that equivalence and
# the sign-off RTL check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$modules eq "modules"} {
    set_keep_hierarchy -all
}

# -----------------------------------------------------------------------------
# Clock gating
# -----------------------------------------------------------------------------
# Enables of eight bits or more become clock gates. Synchronizer stages stay on
# their domain root. The test enable of each gate is tied low here and joined
# to scan_en by the layout flow.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -except {
    *_sync
    *u_core_alive
    *u_toggle_reset
    *u_domain_reset
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# gatesyn gates no register whose clock runs from an SDC clock through a clock
# mux (SEQ-011 "no enable can be taken"), and every register here sits behind
# a root mux. The logic is therefore built for one period of 6.84 ns, the
# core period of 7.407 ns less its setup uncertainty of 0.222 ns and the late
# derate of 5%, and the constraints are read after synthesis for the reports
# alone.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

synthesize -period 6.84

read_sdc -read_dir /opt/signoff constraints/dibang_rwv.sdc

report_results
report_design_area
report_cell_usage
report_checks -path_count 20 -group_path_count 5

if {$modules eq "flat"} {
    write_netlist $netlist
    write_hints [file dirname $netlist]/hints
} else {
    write_netlist -flat -paths $netlist
}
