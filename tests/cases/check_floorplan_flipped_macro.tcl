# A window SRAM turned upside down, its pins away from the channel
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *window* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}
