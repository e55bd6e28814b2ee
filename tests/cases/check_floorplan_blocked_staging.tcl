# A soft blockage over the channel between two staging SRAM columns
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
    if {[string match *u_staging* [$inst getName]] && [[$inst getMaster] isBlock]} {
        lappend boxes [$inst getBBox]
    }
}
set west [lindex $boxes 0]
set east [lindex $boxes 2]
odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$east yMax]
[lindex [$block getBlockages] end] setSoft
