# =============================================================================
# pins.tcl  -  ports by interface and edge
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc ports {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# -----------------------------------------------------------------------------
# Logic bands and centre column
# -----------------------------------------------------------------------------
# The bands are the gaps between the SRAMs of the west column, and the centre
# column lies between the two SRAM columns.
set west_boxes {}
set west_edge  0
set east_edge  $die_ux
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    if {$x2 < $die_ux / 2} {
        lappend west_boxes [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        set west_edge $x2
    } else {
        set east_edge $x1
    }
}
set bands {}
set west_boxes [lsort -real -index 0 $west_boxes]
foreach lower [lrange $west_boxes 0 end-1] upper [lrange $west_boxes 1 end] {
    set gap_low  [lindex $lower 1]
    set gap_high [lindex $upper 0]
    if {$gap_high - $gap_low > 100} {
        lappend bands [list $gap_low $gap_high]
    }
}
if {[llength $bands] != 2} {
    utl::error FLW 930 "Expected two logic bands between the SRAMs, found [llength $bands]."
}
set middle [expr {([lindex $bands 0 1] + [lindex $bands 1 0]) / 2.0}]
set centre [expr {($west_edge + $east_edge) / 2.0}]

proc span {low high} {
    format "%.2f-%.2f" $low $high
}

# -----------------------------------------------------------------------------
# Read channels, west and east
# -----------------------------------------------------------------------------
# Each track's data byte and valid bit lie beside the band that holds its
# compare: tracks 0 to 3 of a die beside the south band, 4 to 7 beside the
# north band. Clock and lock enter between the bands.
foreach {channel edge} {rda left rdb right} {
    foreach band $bands lanes {{0 1 2 3} {4 5 6 7}} {
        set names {}
        foreach lane $lanes {
            for {set bit 0} {$bit < 8} {incr bit} {
                lappend names "${channel}_data\[[expr {8 * $lane + $bit}]\]"
            }
            lappend names "${channel}_valid\[$lane\]"
        }
        set_io_pin_constraint -pin_names $names -region $edge:[span {*}$band]
    }
    set_io_pin_constraint -pin_names [list clk_$channel ${channel}_lock] \
        -region $edge:[span [expr {$middle - 30}] [expr {$middle + 30}]]
}

# -----------------------------------------------------------------------------
# Formatter and core clock, south
# -----------------------------------------------------------------------------
set_io_pin_constraint -pin_names {clk_core rst_core_n} \
    -region bottom:[span [expr {$centre - 20}] [expr {$centre + 20}]]
set_io_pin_constraint -pin_names [ports $block fmt_*] \
    -region bottom:[span $west_edge $east_edge]

# -----------------------------------------------------------------------------
# Register ring and test, north
# -----------------------------------------------------------------------------
set_io_pin_constraint -pin_names {clk_ring rst_ring_n clk_scan test_mode scan_en} \
    -region top:[span [expr {$centre - 30}] [expr {$centre + 30}]]
set_io_pin_constraint -pin_names [concat [ports $block ring_*] [ports $block scan_in*] [ports $block scan_out*]] \
    -region top:[span $west_edge $east_edge]

# -----------------------------------------------------------------------------
# Released outline
# -----------------------------------------------------------------------------
# A new release must drop into the chip in place of the last, so every signal
# pin is fixed where the released layout has it. The regions above place only
# a pin that the file leaves out.
source [file join [file dirname [info script]] pins_release.tcl]
