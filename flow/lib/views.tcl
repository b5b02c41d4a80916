source flow/lib/common.tcl
set view $::env(VIEW)
set corner $::env(CORNER)
set name $design(name)

# One corner a session, since with several loaded write_timing_model gives
# every view the slow corner's clock-to-output.
load_libraries $corner
if {$view eq "final"} {
    read_db $build_dir/final/$name.odb
} else {
    read_db $build_dir/$view.odb
}
set_flow_dont_use

# The view is written without the SDC's input drivers, because
# write_timing_model would add the driving cell's delay to every arc.
set ::timing_view 1
if {$view ne "place"} {
    set ::clock_tree_built 1
}
load_constraints
if {$view eq "final"} {
    read_spef $build_dir/final/${name}_$corner.spef
} else {
    estimate_parasitics -placement
}

set view_dir $build_dir/views
file mkdir $view_dir
set prefix $view_dir/${name}_$view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $prefix.lef.tmp
    # The bloated obstruction of each layer is the box of the layer's shapes,
    # which leaves open a band of about 0.5 um at the north and south edges,
    # outside the rails. The routed block has wires there, and det_top's
    # router, taking the band for free, ran a wire across it (top-route-2,
    # an LVS short). Each obstruction takes the whole outline.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "%g %g %g %g" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set handle [open $prefix.lef.tmp r]
    set lines [split [read $handle] "\n"]
    close $handle
    set in_obs 0
    set widened 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^(\s*RECT\s+)[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+(\s*;.*)$} $line -> head tail]} {
            set line "$head$outline$tail"
            incr widened
        }
        lappend out $line
    }
    if {$widened == 0} {
        fail "no obstruction found in the abstract of $name"
    }
    set handle [open $prefix.lef.tmp w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    file rename -force $prefix.lef.tmp $prefix.lef
}
write_timing_model -library_name ${name}_${view}_$corner ${prefix}_$corner.lib.tmp
file rename -force ${prefix}_$corner.lib.tmp ${prefix}_$corner.lib

# An estimated view says so in its first line.
if {$view eq "place"} {
    set note "Estimate: written from the placed database, ideal clocks, parasitics from placement, slow corner, SRAMs on a typical view."
    foreach {path comment} [list $prefix.lef "# $note" ${prefix}_slow.lib "/* $note */"] {
        set handle [open $path r]
        set text [read $handle]
        close $handle
        set handle [open $path w]
        puts $handle $comment
        puts -nonewline $handle $text
        close $handle
    }
}
