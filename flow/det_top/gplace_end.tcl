source flow/det_top/channels.tcl

# The channels open to the repair buffers and the clock tree from here on.
puts "channels opened: [open_channels]"

# The region reset stages, held for global placement (floorplan_end.tcl),
# are released for legalization.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_(west|north|east)_reset/} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "region reset stages: $released cells released"
