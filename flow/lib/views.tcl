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
