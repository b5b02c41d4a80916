# Clock pins over the slew limit at TT, timed in a session with only the
# typical corner, since a session with several corners reports each pin's
# worst slew, which is the slow one. Run by the ECO stage; it writes the
# drivers of such pins, one name a line, to ECO_CLOCK_DRIVERS.
source flow/lib/common.tcl
load_stage $::env(ECO_BASE) typical
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set limit $::env(ECO_CLOCK_SLEW)

set drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set worst 0.0
    set macro ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro [[$iterm getInst] getName]
        }
        if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set slew [get_property [get_pins [$iterm getName /]] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [$iterm getName /]
        }
    }
    # A faster driver would launch the macro's read data earlier, and those
    # paths have no cell to slow for hold (branch-eco-12).
    if {$driver ne "" && $worst > $limit && $macro ne ""} {
        puts [format "eco-clock-slew: %s drives %s at %.1f ps at TT and clocks %s, not swapped" \
            $driver $worst_pin $worst $macro]
    } elseif {$driver ne "" && $worst > $limit} {
        lappend drivers $driver
        puts [format "eco-clock-slew: %s drives %s at %.1f ps at TT" $driver $worst_pin $worst]
    }
}
set handle [open $::env(ECO_CLOCK_DRIVERS) w]
puts $handle [join $drivers \n]
close $handle
puts "eco-clock-slew: [llength $drivers] drivers over $limit ps"
