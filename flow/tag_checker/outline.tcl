# ==========================================================================
# outline.tcl
# Die outline from the partition's size
# ==========================================================================

# The partitions stand in one row above a narrow strip, under the band.
# The die keeps the specification's aspect ratio, so the end regions take
# whatever width the row leaves.

set partition_master [[ord::get_db] findMaster stream_checker]
set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

set partition_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $partition_master} { incr partition_count }
}

# Rows are 0.27 um and sites 0.054 um.
set die_height [expr {ceil(($::env(TOP_PARTITION_Y) + $partition_height + $::env(TOP_BAND_HEIGHT)) / 0.27) * 0.27}]
set die_width  [expr {round($die_height / $::env(OUTLINE_ASPECT) / 0.054) * 0.054}]

set row_width  [expr {$partition_count * $partition_width + ($partition_count - 1) * $::env(TOP_CHANNEL_WIDTH)}]
set end_width  [expr {($die_width - $row_width) / 2}]
if {$end_width < 20} {
    utl::error FLW 901 "End regions of [format %.1f $end_width] um leave no room for the west-end logic"
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]

# The core stays one row and eight sites inside the die, so that no rail or
# strap reaches the die edge and becomes a pin there.
set ::env(CORE_AREA) [format "0.432 0.27 %.3f %.3f" [expr {$die_width - 0.432}] [expr {$die_height - 0.27}]]

utl::info FLW 902 [format "Partition %.3f x %.3f um, %d in the row" $partition_width $partition_height $partition_count]
utl::info FLW 903 [format "Die %.3f x %.3f um, end regions %.1f um, band %.1f um" \
    $die_width $die_height $end_width [expr {$die_height - $::env(TOP_PARTITION_Y) - $partition_height}]]
