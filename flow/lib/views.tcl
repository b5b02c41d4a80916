source flow/lib/common.tcl
load_stage $::env(VIEW)
load_constraints

# The view is written without the SDC's input drivers, because
# write_timing_model would add the driving cell's delay to every arc.
set_drive 0 [all_inputs]
estimate_parasitics -placement

set view_dir $build_dir/views
file mkdir $view_dir
set prefix $view_dir/$design(name)_$::env(VIEW)
write_abstract_lef -bloat_occupied_layers $prefix.lef
write_timing_model -library_name $design(name)_$::env(VIEW)_slow $prefix\_slow.lib

# Both views are marked as estimates in their first line.
set note "Estimate: written from the $::env(VIEW) database, ideal clocks, parasitics from placement, slow corner, SRAMs on a typical view."
foreach {path comment} [list $prefix.lef "# $note" $prefix\_slow.lib "/* $note */"] {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    set handle [open $path w]
    puts $handle $comment
    puts -nonewline $handle $text
    close $handle
}
