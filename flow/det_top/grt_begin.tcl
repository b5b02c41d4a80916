source flow/det_top/channels.tcl

# CHANNEL LAYERS
# Over a branch the top has only M7, so east-west wires cross the stack in
# the channels. M2 there is kept to the repeaters' own pins, which puts the
# crossings on M4 and M6: unrepeated over 262 um, M2 gives about 530 ps of
# slew against 240 ps on M4 and 130 ps on M6.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach channel [channel_boxes] {
    set box {}
    foreach value $channel {
        lappend box [expr {$value / double($dbu)}]
    }
    set_global_routing_region_adjustment $box -layer M2 -adjustment $design(channel_m2_adjustment)
}

# LOWER LAYERS AND PIN WALLS
# Each layer that design(layer_adjustments) names keeps that share of its
# tracks from the global router, over the level's route_adjustment, for the
# detailed router's pin access. Beside each branch's west edge, where its
# signal pins stand on every second M4 track, the vertical layers of
# design(pin_wall) keep a larger share over the given width, so that the
# wires that enter the pins find room to turn there and other wires pass
# further west.
if {[info exists design(layer_adjustments)]} {
    foreach {layer adjustment} $design(layer_adjustments) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
if {[info exists design(pin_wall)]} {
    set wall_width [dict get $design(pin_wall) width]
    set walls 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "det_branch"} {
            continue
        }
        set box [$inst getBBox]
        set wall [list [expr {[$box xMin] / double($dbu) - $wall_width}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        foreach layer [dict get $design(pin_wall) layers] {
            set_global_routing_region_adjustment $wall -layer $layer -adjustment [dict get $design(pin_wall) adjustment]
        }
        incr walls
    }
    if {$walls != 4} {
        fail "pin walls: found $walls branches, expected 4"
    }
    puts "global route: $walls pin walls of $wall_width um"
}

# M7 OVER THE BRANCHES
# The global router blocks the layer above each layer that a block
# obstructs, so with the branch abstract's M6 obstruction over the whole
# outline it took M7 away over the stack too: no net of top-grt-5 had an M7
# guide over a branch, and the north clock arm ran round the stack's east
# end on M4 and M5 (274 ps of wire delay and 821 ps of slew at SS into
# clkarm_north0). A probe with the M6 obstruction dropped gave M7 its full
# capacity over the branches. For global route the branches therefore take
# a copy of the abstract without the M6 obstruction, with M6 over each
# branch kept from the top by a full adjustment and by an obstruction of the
# top's own, and the save hook (grt_end.tcl) gives them the abstract back,
# which the detailed router, whose obstructions are exact, works with. The
# adjustment alone leaves M6 capacity inside the outline: on top-place-20
# two nets had M6 guides in the first gcell column wholly inside a west edge
# with no overflow (top-grt-probe-11), and none with the obstruction
# (top-grt-probe-12). The top's obstruction does not take M7 with it.
proc branch_route_master {} {
    global design build_dir
    set lef [lindex $design(block_lefs) 0]
    set handle [open $lef r]
    set text [read $handle]
    close $handle
    set start [string first "  OBS\n" $text]
    set stop [string first "  END\nEND det_branch\n" $text $start]
    if {$start < 0 || $stop < 0} {
        fail "no obstruction section in $lef"
    }
    set kept {}
    set dropped 0
    set lines [split [string range $text [expr {$start + 6}] [expr {$stop - 1}]] "\n"]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*LAYER M6 ;} $line]} {
            incr dropped
            while {$index + 1 < [llength $lines] && ![regexp {^\s*LAYER } [lindex $lines [expr {$index + 1}]]]} {
                incr index
            }
            continue
        }
        lappend kept $line
    }
    if {$dropped != 1} {
        fail "$lef: expected one M6 obstruction, found $dropped"
    }
    set copy [string range $text 0 [expr {$start + 5}]][join $kept "\n"]\n[string range $text $stop end]
    set copy [string map {"MACRO det_branch\n" "MACRO det_branch_grt\n" "END det_branch\n" "END det_branch_grt\n"} $copy]
    set path [report_file det_branch_grt.lef]
    set handle [open $path w]
    puts -nonewline $handle $copy
    close $handle
    read_lef -library $path
    # The timing graph takes a master swap only between cells of the same
    # arcs, so the copy gets the branch's timing views under its name.
    # The global route stage loads the slow and fast corners.
    foreach corner {slow fast} {
        set view [dict get [lindex $design(block_libs) 0] $corner]
        set handle [open $view r]
        set text [read $handle]
        close $handle
        if {![regsub {library \(([^)]*)\)} $text {library (\1_grt)} text] \
            || ![regsub {cell \("?det_branch"?\)} $text {cell ("det_branch_grt")} text]} {
            fail "$view: no library or det_branch cell"
        }
        set copy [report_file det_branch_grt_$corner.lib]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        read_liberty -corner $corner $copy
    }
    return [[ord::get_db] findMaster det_branch_grt]
}

set branch_master [[ord::get_db] findMaster det_branch]
set branch_grt_master [branch_route_master]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $branch_master} {
        if {![$inst swapMaster $branch_grt_master]} {
            fail "[$inst getName]: the global route copy of the abstract does not fit"
        }
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -layer M6 -adjustment 1.0
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M6] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr swapped
    }
}
puts "global route: $swapped branches with M7 open above them"

# CLOCK WIRES OF DOUBLE SPACING
# The clock nets that clock no register directly, the trunk, the arms, the
# subtrees' upper levels, the clock gates' inputs and the SRAM and branch
# feeds, take a rule of double spacing on M4 to M7. On one database
# (top-cts-15) the global router detoured those nets through the congested
# west region: at FF the registers came a median of 27.7 ps and up to
# 140.5 ps later than the tree stage had them, the west region's 60 to
# 100 ps later, and hold read -79.0 ps against +7.9 ps (top-grt-probe-6 and
# 7). A rule of double width and spacing moved the median to -11.8 ps
# (top-grt-probe-9), but its wide wires met the default-width vias and
# stubs in shapes that were not rectangles: of the 15,385 markers after the
# first pass of top-route-4, 10,785 came from clock nets alone, most of
# them Rect Only on M4 to M6, and 17,795 violations were left after the
# second pass. The rule therefore keeps the default width and only doubles
# the spacing, which still reserves the nets' tracks in the global router.
create_ndr -name clock_double -spacing {M4:M7 *2}
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set clocks_register 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && [$master getType] eq "CORE" && ![string match ICG* [$master getName]]} {
            set clocks_register 1
            break
        }
    }
    if {!$clocks_register} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr ndr_nets
    }
}
puts "clock nets of double spacing: $ndr_nets"

# M7 BESIDE THE BRANCHES' WEST EDGES
# M6 is obstructed over each branch's whole outline, so a wire can drop from
# M7 to M6 only west of the edge, with the VIA67's M6 enclosure (0.027 um
# from the cut's centre) at least 0.072 um from the edge (the M6 spacing
# table for the wide obstruction). Each branch gets an M7 obstruction over
# the tracks from the first within 0.099 um west of its edge to the last
# within 0.6 um east of it, over the branch's height. Reaching further than
# a gcell (0.57 um) east, it leaves the gcell column that holds the edge no
# M7 track inside the outline, so global route cannot plan a drop there that
# the detailed router could only make inside, as an M6 short whose shape
# merged with a branch strap also breaks the kit's rule that M6 may not bend.
# The obstruction counts as a wire of minimum width for spacing, so the next
# track on either side stays usable.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [[ord::get_db_block] findTrackGrid $m7]
if {$m7 eq "NULL" || $m7_grid eq "NULL"} {
    fail "M7 obstructions: no M7 layer or track grid"
}
set m7_half [expr {[$m7 getWidth] / 2}]
set edge_keepouts 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match det_branch* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set west [$box xMin]
    set tracks {}
    foreach x [$m7_grid getGridX] {
        if {$x >= $west - round(0.099 * $dbu) && $x <= $west + round(0.6 * $dbu)} {
            lappend tracks $x
        }
    }
    if {[llength $tracks] == 0} {
        fail "M7 obstructions: no M7 track at the west edge of [$inst getName]"
    }
    set keepout [odb::dbObstruction_create [ord::get_db_block] $m7 \
        [expr {[lindex $tracks 0] - $m7_half}] [$box yMin] [expr {[lindex $tracks end] + $m7_half}] [$box yMax]]
    $keepout setEffectiveWidth [$m7 getWidth]
    incr edge_keepouts
}
if {$edge_keepouts != 4} {
    fail "M7 obstructions: found $edge_keepouts branches, expected 4"
}
puts "global route: M7 kept off the west edges of $edge_keepouts branches"
