source flow/lib/common.tcl
load_stage grid
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# UNCONSTRAINED ENDPOINTS
# Scan inputs are left open until the chains are stitched, and open pins
# start no path, so every endpoint found here is a real gap in the SDC.
set timing_errors [sta::check_timing_cmd 0 0 0 0 1 0 0]
foreach error $timing_errors {
    puts "FLOW-ERROR [regsub {^Warning: } [lindex $error 0] {}]"
    foreach object [lrange $error 1 20] {
        puts "  $object"
    }
    incr failures
}

# MACRO LEGALITY
# Macro pins are on M4, so no macro may turn by 90 degrees.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FLOW-ERROR macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        puts "FLOW-ERROR macro $name has orientation [$inst getOrient]"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FLOW-ERROR macro $name lies outside the core"
        incr failures
    }
    foreach other $macro_boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FLOW-ERROR macros $name and $other_name overlap"
            incr failures
        }
    }
    lappend macro_boxes [list $name $box]
}
puts "macros checked: [llength $macro_boxes]"

# SUPPLY CONNECTIONS
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$unconnected < 20} {
                puts "FLOW-ERROR supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
            incr unconnected
        }
    }
}
if {$unconnected != 0} {
    puts "FLOW-ERROR $unconnected supply pins are not connected"
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [report_file grid_$net.rpt]} message]} {
        puts "FLOW-ERROR power grid of $net: $message"
        incr failures
    }
}

if {$failures != 0} {
    fail "$failures checks failed ahead of global placement"
}

# GLOBAL PLACEMENT
set_routing_layers -signal $design(min_layer)-$design(max_layer)
global_placement -timing_driven -routability_driven -density $design(place_density)

estimate_parasitics -placement
report_timing_summary gplace
save_stage gplace
