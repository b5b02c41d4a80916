source flow/lib/common.tcl
load_stage scan

source flow/$level/grid.tcl
pdngen

save_stage grid
