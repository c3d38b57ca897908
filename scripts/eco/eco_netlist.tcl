# =============================================================================
# eco_netlist.tcl  -  margin counter cells added to the routed release
# =============================================================================

read_db $::env(ECO_START)
source scripts/eco/eco_common.tcl
source $::env(ECO_PLAN)

set block $::eco_block
set db    [ord::get_db]

set names [open $::eco_dir/start_instances.txt w]
foreach inst [$block getInsts] {
    puts $names [$inst getName]
}
close $names
index_registers

# Metal fill is drawn again after routing
set fills [$block getFills]
foreach fill $fills {
    odb::dbFill_destroy $fill
}
utl::info FLW 952 "[llength $fills] metal fill shapes removed."

# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------
proc new_net {name} {
    set odb [odb_name $name]
    set net [$::eco_block findNet $odb]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block $odb]
    }
    return $net
}

# A signal of the release database is first joined at its source. The place
# stage moves each load to the nearest net of the signal's buffer tree.
proc net_of {reference} {
    switch -- [lindex $reference 0] {
        new {
            return [new_net [lindex $reference 1]]
        }
        reg {
            lassign $reference kind name pin
            set net [[[register_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 953 "Pin $pin of $name has no net."
            }
            return $net
        }
    }
    utl::error FLW 954 "Unknown reference $reference."
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 955 "No cell $name in the kit."
    }
    return $master
}

proc add_cell {master name connections} {
    set inst [odb::dbInst_create $::eco_block [master_of $master] [odb_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 956 "Instance $name could not be made."
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# -----------------------------------------------------------------------------
# Logic cones from the patched netlist
# -----------------------------------------------------------------------------
foreach cell $eco_cells {
    lassign $cell name master pins
    set connections {}
    foreach {pin reference} $pins {
        lappend connections $pin [net_of $reference]
    }
    add_cell $master $name $connections
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Each new register is a scan flop on its domain's free-running clock. Where
# synthesis gave it a clock gate, the gate's enable selects between the new
# value and the held one instead, because a new gate would add a branch to the
# frozen tree.
set scan_en [[$block findBTerm scan_en] getNet]
set scan_enable_net [lindex [signal_nets $scan_en] 0]
set registers_added 0
set enables_added   0
set ::eco_new_registers {}

foreach register $eco_registers {
    lassign $register name master d_ref q_ref enable_ref reset_pin siblings clock_sibling
    set q_net [net_of $q_ref]
    set d_net [net_of $d_ref]
    if {$enable_ref ne ""} {
        set held [new_net "eco_net_held_[incr enables_added]"]
        add_cell sg13g2_mux2_1 "eco_enable_$enables_added" \
            [list A0 $q_net A1 $d_net S [net_of $enable_ref] X $held]
        set d_net $held
    }
    set reset_net [[[register_inst [lindex $siblings 0]] findITerm $reset_pin] getNet]
    set clock_net [[[register_inst $clock_sibling] findITerm CLK] getNet]
    regsub {^sg13g2_} $master {sg13g2_s} scan_master
    dict set ::eco_new_registers [odb_name $name] 1
    add_cell $scan_master $name [list D $d_net Q $q_net $reset_pin $reset_net CLK $clock_net SCE $scan_enable_net]
    incr registers_added
}
utl::info FLW 957 "[llength $eco_cells] logic cells, $registers_added registers and $enables_added enable muxes added."

# -----------------------------------------------------------------------------
# Read-mux entries
# -----------------------------------------------------------------------------
# The release 1.1 read value is 0 at both new addresses, so each entry is ORed
# into the value ahead of its register: D = old | (select_a & a) | (select_b & b).
lassign $eco_read_address port address_a address_b

proc address_net {port bit} {
    set bterm [$::eco_block findBTerm "$port\[$bit\]"]
    if {$bterm eq "NULL"} {
        utl::error FLW 958 "No port $port\[$bit\]."
    }
    lindex [signal_nets [$bterm getNet]] 0
}

if {($address_a ^ $address_b) != 1 || ($address_a & 1)} {
    utl::error FLW 959 "The new addresses must differ only in bit 0."
}

# Bits 7:1 common to both addresses: bits 7:4 are zero in both
for {set bit 4} {$bit < 8} {incr bit} {
    if {($address_a >> $bit) & 1} {
        utl::error FLW 962 "Address bits 7:4 must be zero."
    }
}
set upper [new_net eco_net_read_match_upper]
add_cell sg13g2_nor4_1 eco_read_match_upper [list A [address_net $port 4] B [address_net $port 5] \
    C [address_net $port 6] D [address_net $port 7] Y $upper]

set low_inputs {}
for {set bit 1} {$bit < 4} {incr bit} {
    set net [address_net $port $bit]
    if {($address_a >> $bit) & 1} {
        lappend low_inputs $net
    } else {
        set inverted [new_net "eco_net_read_address_n$bit"]
        add_cell sg13g2_inv_1 "eco_read_address_inv$bit" [list A $net Y $inverted]
        lappend low_inputs $inverted
    }
}
set lower [new_net eco_net_read_match_lower]
set match [new_net eco_net_read_match]
add_cell sg13g2_and3_1 eco_read_match_lower [list A [lindex $low_inputs 0] B [lindex $low_inputs 1] \
    C [lindex $low_inputs 2] X $lower]
add_cell sg13g2_and2_1 eco_read_match [list A $upper B $lower X $match]

set bit0 [address_net $port 0]
set select_a [new_net eco_net_read_select_a]
add_cell sg13g2_nor2b_1 eco_read_select_a [list A $bit0 B_N $match Y $select_a]

# Select B is built twice, for eight loads each
set select_b_low  [new_net eco_net_read_select_b_low]
set select_b_high [new_net eco_net_read_select_b_high]
add_cell sg13g2_and2_1 eco_read_select_b_low  [list A $bit0 B $match X $select_b_low]
add_cell sg13g2_and2_1 eco_read_select_b_high [list A $bit0 B $match X $select_b_high]

set entries_added 0
foreach entry $eco_read_entries {
    lassign $entry bit target entry_a entry_b
    set target_inst [$block findInst [odb_name $target]]
    if {$target_inst eq "NULL"} {
        utl::error FLW 960 "No register $target."
    }
    set d_pin [$target_inst findITerm D]
    set old_value [$d_pin getNet]
    set term [new_net "eco_net_read_term$bit"]
    set value [new_net "eco_net_read_value$bit"]
    set b_net [[[$block findInst [odb_name $entry_b]] findITerm Q] getNet]
    if {$entry_a ne ""} {
        set a_net [[[$block findInst [odb_name $entry_a]] findITerm Q] getNet]
        add_cell sg13g2_a22oi_1 "eco_read_term$bit" \
            [list A1 $select_a A2 $a_net B1 $select_b_low B2 $b_net Y $term]
    } else {
        add_cell sg13g2_nand2_1 "eco_read_term$bit" [list A $select_b_high B $b_net Y $term]
    }
    add_cell sg13g2_nand2b_1 "eco_read_value$bit" [list A_N $old_value B $term Y $value]
    $d_pin disconnect
    $d_pin connect $value
    incr entries_added
}
utl::info FLW 961 "$entries_added read-mux bits joined."

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] && ![dict exists $::eco_new_registers [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        # The scan input is joined by the scan stage
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        if {[$iterm getNet] eq "NULL"} {
            utl::warn FLW 963 "[$inst getName]/[[$iterm getMTerm] getName] is not connected."
            incr open_pins
        }
    }
}
if {$open_pins} {
    utl::error FLW 964 "$open_pins pins of new cells are not connected."
}

stage_db 1_netlist
