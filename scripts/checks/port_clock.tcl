source flow/lib/common.tcl
set corner $::env(CLOCK_CORNER)

proc figure {name args} {
    puts "figure $name [join $args]"
}

# LIBRARIES
# Only the cell and SRAM views of the corner, and the views named on the
# command line. A block without a view stays a black box.
foreach flavor $kit(flavors) {
    foreach lib $kit(lib,$corner,$flavor) {
        read_liberty $lib
    }
}
foreach name $design(memories) {
    read_liberty $kit(mem_lib,$name)
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
load_constraints
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    figure parasitics spef
} else {
    estimate_parasitics -placement
    figure parasitics placement
}
set_propagated_clock [all_clocks]

# Arrivals are taken without the OCV derates of the SDC, which would only
# stretch every latency by the same 5%.
unset_timing_derate

# CLOCK PATHS
# Each net is traced back to its clock port through buffers, inverters and
# clock gates, counting the buffers and the inversions on the way.
set buffer_kind {}
proc cell_kind {master} {
    global buffer_kind
    set name [$master getName]
    if {![dict exists $buffer_kind $name]} {
        set cell [get_lib_cells -quiet */$name]
        if {[regexp {^ICGx} $name]} {
            set kind gate
        } elseif {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
            set kind buffer
        } elseif {[llength $cell] && [get_property [lindex $cell 0] is_inverter]} {
            set kind inverter
        } else {
            set kind logic
        }
        dict set buffer_kind $name $kind
    }
    return [dict get $buffer_kind $name]
}

set traced {}
proc trace_net {net} {
    global traced
    set key [$net getId]
    if {[dict exists $traced $key]} {
        return [dict get $traced $key]
    }
    dict set traced $key {loop 0 0}
    set result {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            set result [list [$port getName] 0 0]
        }
    }
    if {$result eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            set result {undriven 0 0}
        } else {
            set inst [$driver getInst]
            set kind [cell_kind [$inst getMaster]]
            set next ""
            foreach term [$inst getITerms] {
                if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
                    continue
                }
                if {$kind eq "gate" && [[$term getMTerm] getName] ne "CLK"} {
                    continue
                }
                set next [$term getNet]
            }
            if {$kind eq "logic" || $next eq ""} {
                set result [list "logic:[$inst getName]" 0 0]
            } else {
                lassign [trace_net $next] root buffers inversions
                set result [list $root [expr {$buffers + ($kind ne "gate")}] [expr {$inversions + ($kind eq "inverter")}]]
            }
        }
    }
    dict set traced $key $result
    return $result
}

proc clock_edge_time {name edge} {
    return [sta::time_sta_ui [[sta::find_clock $name] time $edge]]
}

# The clock of a pin, its arrival in ps from the source edge, tree buffers and root.
proc pin_arrival {pin edge} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return [list [llength $clocks] clocks]
    }
    set name [get_name [lindex $clocks 0]]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [trace_net $net] root buffers inversions
    set source $edge
    if {$inversions % 2} {
        set source [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set arrival [expr {[get_property $pin arrival_max_$edge] - [clock_edge_time $name $source]}]
    return [list $name $arrival $buffers $root]
}

# A flop whose output drives nothing has no clock-to-output arc, so the
# active edge of each cell is taken from any instance that has one.
set active_edge {}
proc register_edge {pin} {
    global active_edge
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $active_edge $cell]} {
        return [dict get $active_edge $cell]
    }
    foreach arc [get_timing_edges -from $pin] {
        if {[$arc role] eq "Reg Clk to Q"} {
            dict set active_edge $cell [[lindex [$arc timing_arcs] 0] from_edge_name]
            return [dict get $active_edge $cell]
        }
    }
    return ""
}

# REGISTERS
set skip [concat $design(memories) $design(black_boxes)]
set register_pin {}
set unclocked {}
set no_edge {}
set waiting {}
proc add_register {pin edge} {
    global register_pin unclocked
    set found [pin_arrival $pin $edge]
    if {[llength $found] != 4} {
        lappend unclocked [get_full_name $pin]
        return
    }
    lassign $found name arrival buffers root
    dict set register_pin [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    puts "register $name [get_full_name $pin] [format %.2f $arrival] $buffers $root"
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $skip} {
        continue
    }
    set edge [register_edge $pin]
    if {$edge eq ""} {
        lappend waiting $pin
    } else {
        add_register $pin $edge
    }
}
foreach pin $waiting {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $active_edge $cell]} {
        add_register $pin [dict get $active_edge $cell]
    } else {
        lappend no_edge [get_full_name $pin]
    }
}
figure unclocked [llength $unclocked] [lrange $unclocked 0 3]
figure no_edge [llength $no_edge] [lrange $no_edge 0 3]
foreach clock [all_clocks] {
    figure period [get_name $clock] [get_property $clock period]
}

# PORT REGISTERS
# The first stage is every register that a timed path from an input port
# ends at, and the last stage every register in the fan-in of an output
# port that has an output check in this mode.
set inputs [all_inputs -no_clocks]
set ends [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
    if {![$end is_check] || [$end is_path_delay]} {
        continue
    }
    set inst [get_full_name [get_cells -of_objects [$end pin]]]
    if {[dict exists $register_pin $inst]} {
        puts "port_register input [dict get $register_pin $inst]"
    }
}
set ends [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
    if {![$end is_output_delay]} {
        continue
    }
    foreach inst [get_fanin -to [$end pin] -flat -only_cells] {
        set name [get_full_name $inst]
        if {[dict exists $register_pin $name]} {
            puts "port_register output [dict get $register_pin $name]"
        }
    }
}

# MACRO CLOCK PINS
foreach inst [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram_*"] {
    set pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != 1} {
        puts "macro [get_full_name $inst] [get_property $inst ref_name] none [llength $pins]"
        continue
    }
    set found [pin_arrival [lindex $pins 0] rise]
    if {[llength $found] != 4} {
        puts "macro [get_full_name $inst] [get_property $inst ref_name] none [lindex $found 0]"
        continue
    }
    lassign $found name arrival buffers root
    puts "macro [get_full_name $inst] [get_property $inst ref_name] $name [format %.2f $arrival] $buffers $root"
}
figure session done
