proc take_proc {path name} {
    set handle [open $path r]
    set text ""
    set found 0
    while {[gets $handle line] >= 0} {
        if {!$found && [string match "proc $name *" $line]} {
            set found 1
        }
        if {$found} {
            append text $line "\n"
            if {[info complete $text]} {
                break
            }
        }
    }
    close $handle
    if {!$found} {
        error "$path has no proc $name"
    }
    uplevel #0 $text
}

set level $::env(HANDOFF_LEVEL)
source $::env(HANDOFF_KIT)
source flow/$level/setup.tcl
foreach name {fail checked_query read_checked_sdc} {
    take_proc flow/lib/common.tcl $name
}
set sdc_unmatched {}

# DESIGN
# The routed netlist with its slow SPEF, so that the reference pins chosen
# by the SDC are those of the routed clock tree.
foreach flavor $kit(flavors) {
    foreach lib $kit(lib,slow,$flavor) {
        read_liberty $lib
    }
}
foreach name $design(memories) {
    read_liberty $kit(mem_lib,$name)
}
foreach lib $::env(HANDOFF_BLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The SDC of the mode as the flow reads it after the clock tree, written
# out with every reference pin and object resolved, so that it no longer
# needs the procs it sources.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_checked_sdc constraints/$level/$mode.sdc
write_sdc -digits 3 $::env(HANDOFF_OUT)
puts "session done"
