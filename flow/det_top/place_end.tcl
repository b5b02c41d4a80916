source flow/det_top/channels.tcl

# PORT BUFFERS THAT THE PLACE STAGE LEAVES OUT
# The place stage buffers the inputs that reach logic other than a register
# and, through buffer_ports, the outputs. Sign-off wants a buffer at every
# port that switches (top-signoff-1: 28 ports without one), and two kinds
# were left: scan_in[0] to [7], whose only load is a branch's scan input,
# which the stage counts as a register, and the 21 scan outputs, which
# scan_en gates to 0 in func, so that buffer_ports passes over them. Each
# gets a port buffer at its pin, legalized with every other cell fixed. The
# clock ports are left to the tree.
set block [ord::get_db_block]
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set port_fixes {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_sources [$bterm getName]] >= 0} {
        continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
        set to_block 0
        foreach iterm $iterms {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set to_block 1
            }
        }
        if {$to_block} {
            lappend port_fixes $bterm
        }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set drivers [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} {
            continue
        }
        set master [[[lindex $drivers 0] getInst] getMaster]
        if {[string match TIE* [$master getName]]} {
            continue
        }
        if {[llength $iterms] > 1 || ![string match BUF* [$master getName]]} {
            lappend port_fixes $bterm
        }
    }
}
set placed_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed_before $inst
    }
}
set dbu_place [$block getDbUnitsPerMicron]
foreach bterm $port_fixes {
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found x y
    set buffer_name [string map {[ _ ] _} [$bterm getName]]_port_buffer
    if {[$bterm getIoType] eq "INPUT"} {
        set pins [lmap iterm [$net getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -buffer_cell $design(port_buffer) -net [$net getName] -load_pins $pins \
            -buffer_name $buffer_name -location [list [expr {$x / double($dbu_place)}] [expr {$y / double($dbu_place)}]]
    } else {
        insert_buffer -buffer_cell $design(port_buffer) -net [$net getName] \
            -buffer_name $buffer_name -location [list [expr {$x / double($dbu_place)}] [expr {$y / double($dbu_place)}]]
    }
}
if {[llength $port_fixes] > 0} {
    foreach inst $placed_before {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement -max_displacement $design(max_displacement)
    foreach inst $placed_before {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose -report_file_name [report_file place_port_buffers.rpt]
}
puts "port buffers added at the end of placement: [llength $port_fixes] ([join [lmap b $port_fixes {$b getName}] {, }])"

# Logic that legalization has put into a channel moves out.
clear_channels
