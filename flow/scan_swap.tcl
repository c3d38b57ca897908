# =============================================================================
# scan_swap.tcl  -  scan twins for every flop
# =============================================================================

# The swap runs before the power grid, since the kit's scan cells cannot be
# swapped in once the grid is built. Each flop keeps its name, so that
# equivalence pairs it with the RTL.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    utl::error FLW 910 "Port scan_en drives no net."
}

# -----------------------------------------------------------------------------
# Flops to scan flops
# -----------------------------------------------------------------------------
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbp\w*)$} $name -> kind]} continue

    set twin [$db findMaster sg13g2_s$kind]
    if {$twin eq "NULL"} {
        lappend kept $name
        continue
    }

    set old_name [$inst getName]
    $inst rename ${old_name}__unscanned
    set scan [odb::dbInst_create $block $twin $old_name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_en
    odb::dbInst_destroy $inst
    incr swapped
}
if {[llength $kept]} {
    utl::error FLW 911 "No scan twin for [lsort -unique $kept]."
}
utl::info FLW 912 "$swapped flops swapped for scan flops."

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. Each one is
# joined to scan_en, so that every gate is open while the chains shift. The
# flow has given each tied pin a tie cell of its own by now, and a tie cell
# left without a load is removed.
proc remove_idle_tie {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            return 0
        }
        lappend ties [$iterm getInst]
    }
    foreach tie $ties {
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            return 0
        }
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
    return 1
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set rejoined 0
set removed  0
foreach inst $gates {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
        utl::error FLW 913 "Clock gate [$inst getName] has no test enable."
    }
    set tied [$enable getNet]
    if {$tied eq $scan_en} continue

    $enable disconnect
    $enable connect $scan_en
    incr rejoined
    if {$tied ne "NULL"} {
        incr removed [remove_idle_tie $tied]
    }
}
utl::info FLW 914 "[llength $gates] clock gates, $rejoined test enables joined to scan_en, $removed idle tie cells removed."
