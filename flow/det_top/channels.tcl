# BRANCH CHANNELS
# A channel is the band between two stacked branches, over the stack's width.
# Its rows hold repeaters, clock buffers, taps and fill only.
set ::channel_cells {^(BUF|INV|CKINV|HB|TAPCELL|DECAP|FILLER)}

proc channel_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "det_branch"} {
            lappend boxes [$inst getBBox]
        }
    }
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
    set channels {}
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set lower [lindex $boxes [expr {$index - 1}]]
        set upper [lindex $boxes $index]
        lappend channels [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    }
    return $channels
}

proc in_channel {inst channels} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
        lassign $channel x_low y_low x_high y_high
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
            return 1
        }
    }
    return 0
}

# Hard placement blockages over the channels, for global placement.
proc close_channels {} {
    set block [ord::get_db_block]
    set made {}
    foreach channel [channel_boxes] {
        lappend made [odb::dbBlockage_create $block {*}$channel]
    }
    return $made
}

proc open_channels {} {
    set block [ord::get_db_block]
    set removed 0
    foreach channel [channel_boxes] {
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $channel} {
                odb::dbBlockage_destroy $blockage
                incr removed
            }
        }
    }
    return $removed
}

# Logic that legalization has put into a channel moves out: the channel's
# own cells are held in place under a blockage while the legalizer runs.
proc clear_channels {} {
    global channel_cells design
    set block [ord::get_db_block]
    set channels [channel_boxes]
    set logic {}
    set held {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![in_channel $inst $channels]} {
            continue
        }
        if {[regexp $channel_cells [[$inst getMaster] getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        } else {
            lappend logic [$inst getName]
        }
    }
    if {[llength $logic] > 0} {
        set blockages [close_channels]
        detailed_placement -max_displacement $design(max_displacement)
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "channels: [llength $logic] logic cells moved out, [llength $held] repeaters and clock buffers in place"
    return [llength $logic]
}
