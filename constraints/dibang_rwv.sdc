# =============================================================================
# dibang_rwv.sdc  -  clocks, ports and crossings of dibang_rwv
# =============================================================================

# The flow reads this file alone, with test_mode and scan_en free, so that both
# the functional and the shift paths are timed and repaired. func.sdc and
# shift.sdc set constraint_mode and read it for sign-off's two modes.
if {![info exists ::constraint_mode]} {
    set ::constraint_mode flow
}
set functional [expr {$::constraint_mode ne "shift"}]
set shift      [expr {$::constraint_mode ne "func"}]

set fmt_inputs   [get_ports {fmt_ref_valid fmt_ref_data[*] fmt_ref_track[*] fmt_ref_pair[*] fmt_rec_ready}]
set fmt_outputs  [get_ports {fmt_ref_ready fmt_rec_valid fmt_rec_data[*]}]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set rda_inputs   [get_ports {rda_data[*] rda_valid[*]}]
set rdb_inputs   [get_ports {rdb_data[*] rdb_valid[*]}]
set async_inputs [get_ports {rda_lock rdb_lock rst_core_n rst_ring_n}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The read clocks follow tape speed. They are constrained at 2.94 core
# periods, 2% above 45 MHz, as the testbench runs them.
if {$functional} {
    create_clock -name clk_core -period  7.407 [get_ports clk_core]
    create_clock -name clk_rda  -period 21.780 [get_ports clk_rda]
    create_clock -name clk_rdb  -period 21.780 [get_ports clk_rdb]
    create_clock -name clk_ring -period 40.000 [get_ports clk_ring]

    set_clock_uncertainty -setup 0.222 [get_clocks clk_core]
    set_clock_uncertainty -setup 0.667 [get_clocks {clk_rda clk_rdb}]
    set_clock_uncertainty -setup 1.200 [get_clocks clk_ring]
}
if {$shift} {
    create_clock -name clk_scan -period 40.000 [get_ports clk_scan]
    set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

if {$::constraint_mode eq "flow"} {
    # clk_scan and the functional clocks meet only at the root muxes, and one
    # select passes exactly one of them to every register.
    set_clock_groups -physically_exclusive \
        -group [get_clocks clk_scan] \
        -group [get_clocks {clk_core clk_rda clk_rdb clk_ring}]
}

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
if {$::constraint_mode eq "func"} {
    # Functional mode: the root muxes pass the functional clocks, the reset
    # synchronizers are in use and every register takes its functional data.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The chip holds the test clock and the scan inputs low outside test.
    set_case_analysis 0 [get_ports clk_scan]
    set_case_analysis 0 $scan_inputs
}
if {$::constraint_mode eq "shift"} {
    # Shift mode: clk_scan reaches every register, the reset synchronizers are
    # bypassed, the read clock gates are open and every register takes scan data.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds the functional clocks and inputs low while it shifts.
    # The resets stay free, because they reach the reset pins directly and are
    # timed against clk_scan.
    set_case_analysis 0 [get_ports {clk_core clk_rda clk_rdb clk_ring}]
    set_case_analysis 0 [concat $rda_inputs $rdb_inputs $fmt_inputs $ring_inputs]
    set_case_analysis 0 [get_ports {rda_lock rdb_lock}]
}

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty gives the A_DOUT limit as 6.4e-14 in a library whose unit is
# the picofarad. The limit in the library's unit is the end of the pin's own
# load table.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Read channels A and B
# -----------------------------------------------------------------------------
# Read-back data and valid are timed against the forwarded clock at the pin.
if {$functional} {
    set_input_delay -clock clk_rda -min  2.0 $rda_inputs
    set_input_delay -clock clk_rda -max 11.0 $rda_inputs
    set_input_delay -clock clk_rdb -min  2.0 $rdb_inputs
    set_input_delay -clock clk_rdb -max 11.0 $rdb_inputs
}

# -----------------------------------------------------------------------------
# Formatter, clk_core
# -----------------------------------------------------------------------------
if {$functional} {
    set core_outside [at_mean_arrival clk_core]
    set_input_delay  {*}$core_outside -min 0.0 $fmt_inputs
    set_input_delay  {*}$core_outside -max 3.3 $fmt_inputs
    set_output_delay {*}$core_outside -min 0.0 $fmt_outputs
    set_output_delay {*}$core_outside -max 3.3 $fmt_outputs
}

# -----------------------------------------------------------------------------
# Register ring, clk_ring
# -----------------------------------------------------------------------------
if {$functional} {
    set ring_outside [at_mean_arrival clk_ring]
    set_input_delay  {*}$ring_outside -min  0.0 $ring_inputs
    set_input_delay  {*}$ring_outside -max 20.0 $ring_inputs
    set_output_delay {*}$ring_outside -min  0.0 $ring_outputs
    set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
}

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# Locks and resets are referred to the clock of their synchronizers only to
# give each input a clock. The bounds below replace every check from them.
if {$functional} {
    set_input_delay -clock clk_core 0.0 [get_ports {rda_lock rdb_lock rst_core_n}]
    set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]

    # Locks and resets enter through two-flop synchronizers and reset
    # synchronizers, so their wires are bounded to one core cycle and need no
    # hold. In the flow the bounds end at the functional clocks, so that the
    # bypassed resets keep their recovery and removal checks on clk_scan. The
    # functional mode gives them without -to, because the timing model writer
    # leaves out an exception with -to.
    set synchronizer_capture {}
    if {$shift} {
        set synchronizer_capture [list -to [get_clocks {clk_core clk_rda clk_rdb clk_ring}]]
    }
    set_max_delay 7.407 -ignore_clock_latency -from $async_inputs {*}$synchronizer_capture
    set_false_path -hold -from $async_inputs {*}$synchronizer_capture
}

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# Each crossing is a two-flop synchronizer, a Gray pointer, a reset synchronizer
# or a word held stable under a synchronized handshake. Its wires are bounded to
# one core cycle, which also keeps pointer bits within a cycle of each other,
# and a hold check between unrelated clocks has no meaning.
if {$functional} {
    foreach {from to} {
        clk_rda  clk_core
        clk_core clk_rda
        clk_rdb  clk_core
        clk_core clk_rdb
        clk_ring clk_core
        clk_core clk_ring
    } {
        # Synchronized crossing, bounded to one core cycle without a hold check
        set_max_delay 7.407 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        # Synchronized crossing, no hold relation between the clocks
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# -----------------------------------------------------------------------------
# Test ports, clk_scan
# -----------------------------------------------------------------------------
# The tester drives scan_in and the resets and strobes scan_out with half the
# period outside the block. In test mode the reset synchronizers are bypassed,
# so the reset ports are timed for recovery and removal on clk_scan.
if {$shift} {
    set scan_outside [at_mean_arrival clk_scan]
    set scan_resets  [get_ports {rst_core_n rst_ring_n}]
    set_input_delay  {*}$scan_outside -min  0.0 $scan_inputs
    set_input_delay  {*}$scan_outside -max 20.0 $scan_inputs
    set_output_delay {*}$scan_outside -min  0.0 $scan_outputs
    set_output_delay {*}$scan_outside -max 20.0 $scan_outputs

    # In the flow the resets also carry their functional delay, so the shift
    # delay is added to it. Alone it replaces any delay of an earlier reading,
    # which would otherwise stay without the reference pin.
    set reset_add [expr {$functional ? "-add_delay" : ""}]
    set_input_delay  {*}$scan_outside -min  0.0 {*}$reset_add $scan_resets
    set_input_delay  {*}$scan_outside -max 20.0 {*}$reset_add $scan_resets
}
if {$::constraint_mode eq "flow"} {
    set_input_delay  {*}$scan_outside -min  0.0 [get_ports scan_en]
    set_input_delay  {*}$scan_outside -max 10.0 [get_ports scan_en]

    # The first register of a chain can sit behind an entry gate of the FIFO
    # storage, whose clock arrives late, and routing and sign-off's own
    # extraction took up to 0.19 ns of the repaired hold there. The flow
    # therefore repairs the scan inputs against an earlier arrival.
    set_input_delay  {*}$scan_outside -min -0.2 $scan_inputs
}

# Outputs that nothing samples in a mode are given a clock only so that every
# port is timed: the scan outputs in functional mode, and the formatter and
# ring outputs while the tester shifts.
if {$::constraint_mode eq "func"} {
    set unsampled $scan_outputs
    set_output_delay {*}$core_outside 0.0 $unsampled
}
if {$::constraint_mode eq "shift"} {
    set unsampled [concat $fmt_outputs $ring_outputs]
    set_output_delay {*}$scan_outside 0.0 $unsampled
}
if {$::constraint_mode ne "flow"} {
    # Unsampled outputs keep a bound of one core cycle on their wires and
    # need no hold check.
    set_max_delay 7.407 -ignore_clock_latency -to $unsampled
    set_false_path -hold -to $unsampled
}
