# =============================================================================
# regions_release.tcl  -  placement regions off before legalization
# =============================================================================

# Global placement has put each unit into its box. From here on the cells keep
# those places but the boxes are open to every cell.
set block [ord::get_db_block]
set names {}
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    lappend names [$region getName]
    odb::dbRegion_destroy $region
}
if {![llength $names]} {
    utl::error FLW 965 "No placement region to release."
}
utl::info FLW 966 "Released regions [join $names {, }]."
