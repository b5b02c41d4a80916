source flow/det_top/channels.tcl

# CHANNEL LAYERS
# Over a branch the top has only M7, so east-west wires cross the stack in
# the channels. M2 there is kept to the repeaters' own pins, which puts the
# crossings on M4 and M6: unrepeated over 262 um, M2 gives about 530 ps of
# slew against 240 ps on M4 and 130 ps on M6.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach channel [channel_boxes] {
    set box {}
    foreach value $channel {
        lappend box [expr {$value / double($dbu)}]
    }
    set_global_routing_region_adjustment $box -layer M2 -adjustment $design(channel_m2_adjustment)
}
