# Channel blockages taken off

set count 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr count
    }
}
puts "Channels: $count blockages taken off after global placement"
