yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source $::env(KIT_DIR)/kit.tcl
source flow/$level/setup.tcl
file mkdir $out_dir

# LIBRARIES
# Synthesis maps to LVT at the slow corner. SLVT enters later, by slack.
set cell_libs $kit(lib,slow,L)
set memory_libs {}
foreach name $kit(memories) {
    lappend memory_libs $kit(mem_lib,$name)
}
foreach lib [concat $cell_libs $memory_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set dont_use_args {}
foreach pattern [concat $kit(dont_use) {SDF* ICG*}] {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}

# RTL
# The behavioural clock gate gives way to its ICG version.
set rtl_files [exec tclsh flow/lib/design_files.tcl $design(json)]
foreach path $rtl_files {
    if {[file tail $path] eq "det_clock_gate.v"} {
        set path flow/lib/det_clock_gate_asap7.v
    }
    read_verilog -defer -sv $path
}
# A unit missing from the design description is taken from rtl/ by its
# module name, one module per file, and named in the log.
hierarchy -libdir rtl -top $design(name)
foreach module $design(black_boxes) {
    blackbox $module
}
hierarchy -check -top $design(name)

# Files read, for make's checksum of the synthesis inputs.
set read_files {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =A:src]] \n] {
    set source [rtlil::get_attr -mod -string $module src]
    set path [lindex [split $source :] 0]
    if {$path ni $read_files} {
        lappend read_files $path
    }
}
set handle [open $out_dir/rtl_files.txt w]
puts $handle [join [lsort $read_files] \n]
close $handle

# Every unit stays a module of its own, however small, so that placement and
# timing reports keep the RTL's names.
setattr -mod -set keep_hierarchy 1 =A:blackbox %n

# GENERIC SYNTHESIS
# Booth recoding halves the multipliers of the lanes and the list stage.
synth -top $design(name) -booth -run :fine
synth -top $design(name) -run fine:check -noabc \
    -extra-map $kit(platform)/../common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# MAPPING
# No adder map: the full adders of the kit are slower than ABC's own gates here.
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $kit(buffer) 0]"
puts $handle "set_load 3.9"
close $handle
# ABC maps to the level's own delay target, 1,100 ps unless the level sets
# one. A loose target keeps stages that already fit from being upsized.
if {![info exists design(abc_target)]} {
    set design(abc_target) 1100
}
set handle [open flow/lib/abc_delay.script r]
set abc_script [string map [list @TARGET@ $design(abc_target)] [read $handle]]
close $handle
set abc_script_file $out_dir/abc_delay.script
set handle [open $abc_script_file w]
puts -nonewline $handle $abc_script
close $handle
abc -script $abc_script_file {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $design(clock_period)

splitnets
opt_clean -purge
# Each constant bit gets a tie cell of its own: with one shared tie cell,
# constant outputs of a block join into one net, which the level above sees
# as shorted ports.
hilomap -hicell {*}$kit(tie_hi) -locell {*}$kit(tie_lo)
insbuf -buf {*}$kit(buffer)

# CHECKS AND REPORTS
tee -o $out_dir/check.rpt check -assert -mapped
tee -o $out_dir/stat.rpt stat -top $design(name) {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design(name).synth.tmp.v

# OpenSTA's reader takes no signed ports, which kept modules can have.
set handle [open $out_dir/$design(name).synth.tmp.v r]
set netlist [read $handle]
close $handle
regsub -all -line {^(\s*(?:input|output|inout|wire)) signed } $netlist {\1 } netlist
set handle [open $out_dir/$design(name).synth.v w]
puts -nonewline $handle $netlist
close $handle
file delete $out_dir/$design(name).synth.tmp.v
