source flow/lib/common.tcl

# The make rule of this stage follows the routed database alone, so an ECO
# database from before the last route is refused.
set source_db $build_dir/$design(final_source).odb
if {![file exists $source_db]} {
    fail "$source_db not found"
}
if {[file mtime $source_db] < [file mtime $build_dir/route.odb]} {
    fail "$source_db is older than the routed database"
}
load_stage $design(final_source)

set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir

# NAMES
# A buffer named after a bus port kept the port's brackets in a flat
# instance name, which the netlist writes as an escaped name and the SPEF
# with escaped brackets, so sign-off found its nets without parasitics
# (branch-route-3). Such names lose their brackets here.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *_port_buffer* $name] && [regexp {[][]} $name]} {
        $inst rename [string map {[ _ ] _} $name]
        incr renamed
    }
}
puts "final: $renamed port buffers renamed"

# FILL
# Decap goes first, so that the supply gets what room is left, and plain
# filler closes the rows. The filler must match the implant of the cells
# beside it, and the ECO stage's swap puts RVT and SLVT cells among the LVT
# ones, so each fill and physical cell is taken in every flavor that the
# database holds (branch-eco-5's result stopped on DPL-0050, no fillers for
# RVTN, with the LVT fill alone).
proc in_every_flavor {names} {
    set all {}
    foreach name $names {
        lappend all $name
        if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
            foreach flavor {R SL} {
                if {[[ord::get_db] findMaster $stem$flavor] ne "NULL"} {
                    lappend all $stem$flavor
                }
            }
        }
    }
    return $all
}
set fill_cells [in_every_flavor $design(fill_cells)]
set physical_cells [in_every_flavor $design(physical_cells)]
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [report_file final_legality.rpt]

# OUTPUTS
# The database and the DEF are written ahead of extraction, which would drop
# the router's patches.
set name $design(name)
write_db $final_dir/$name.odb
write_def $final_dir/$name.def
write_verilog -remove_cells $physical_cells $final_dir/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $final_dir/$name.pg.v

# PARASITICS
# The kit has one extraction rule set, so every corner's SPEF is the same
# extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $final_dir/$name.spef
foreach corner {slow typical fast} {
    file copy -force $final_dir/$name.spef $final_dir/${name}_$corner.spef
}

# PICTURE
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "source flow/lib/route_image.tcl" false
if {![file exists $build_dir/reports/${level}_route.png]} {
    fail "no layout picture"
}

save_stage final
