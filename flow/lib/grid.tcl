source flow/lib/common.tcl
load_stage scan

source flow/$level/grid.tcl
pdngen
if {[info procs grid_finish] ne ""} {
    grid_finish
}

save_stage grid
