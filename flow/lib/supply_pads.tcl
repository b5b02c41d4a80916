# SUPPLY VIA PADS ON M3
# Where a supply via stack passes M3, the grid's VIA23 can be a column of
# cuts wider than the VIA34 above it (1 x 3 against 1 x 2 on det_branch),
# and the grid fills the union of the two M3 pads to their bounding box.
# The pad's sides are then 34 nm short edges 21 nm from a signal wire on
# the next M3 track, where the design rule manual (M1-M3 design rules, S.2,
# tip-to-side) asks for 25 nm; the router keeps only the 18 nm of the
# technology LEF. Each such VIA23 loses cut columns until its M3 pad lies
# within the VIA34's, and the fill between them goes, so the stack's M3 is
# the VIA34's pad alone.
proc trim_supply_pads {} {
    set block [ord::get_db_block]
    set m2 [[ord::get_db_tech] findLayer M2]
    set m3 [[ord::get_db_tech] findLayer M3]
    set narrow_vias {}
    set trimmed 0
    set fills 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set by_place {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    dict lappend by_place [$sbox getViaXY] [list via $swire $sbox]
                } elseif {[$sbox getTechLayer] eq $m3} {
                    set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
                    dict lappend by_place $centre [list wire $swire $sbox]
                }
            }
        }
        dict for {place items} $by_place {
            set lower {}
            set upper {}
            set fill {}
            foreach item $items {
                lassign $item kind swire sbox
                if {$kind eq "wire"} {
                    lappend fill $sbox
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || ![$via hasParams]} {
                    continue
                }
                set params [$via getViaParams]
                if {[$params getBottomLayer] eq $m2 && [$params getTopLayer] eq $m3} {
                    set lower [list $swire $sbox $via]
                } elseif {[$params getBottomLayer] eq $m3} {
                    set upper $via
                }
            }
            if {$lower eq {} || $upper eq {}} {
                continue
            }
            lassign [via_layer_box $upper $m3] upper_x0 upper_y0 upper_x1 upper_y1
            lassign $lower swire sbox via
            lassign [via_layer_box $via $m3] x0 y0 x1 y1
            if {$x0 >= $upper_x0 && $x1 <= $upper_x1} {
                continue
            }
            set params [$via getViaParams]
            set columns [$params getNumCutCols]
            while {$columns > 1} {
                incr columns -1
                set key [list [$via getName] $columns]
                if {![dict exists $narrow_vias $key]} {
                    set narrow [odb::dbVia_create $block "[$via getName]_${columns}col"]
                    if {[$via getViaGenerateRule] ne "NULL"} {
                        $narrow setViaGenerateRule [$via getViaGenerateRule]
                    }
                    $params setNumCutCols $columns
                    $narrow setViaParams $params
                    dict set narrow_vias $key $narrow
                }
                set narrow [dict get $narrow_vias $key]
                lassign [via_layer_box $narrow $m3] x0 y0 x1 y1
                if {$x0 >= $upper_x0 && $x1 <= $upper_x1} {
                    break
                }
            }
            if {$x0 < $upper_x0 || $x1 > $upper_x1} {
                fail "supply pads: no VIA23 of [$net getName] at $place fits the VIA34 pad above"
            }
            lassign $place x y
            odb::dbSBox_create $swire $narrow $x $y [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            incr trimmed
            foreach wire $fill {
                odb::dbSBox_destroy $wire
                incr fills
            }
        }
    }
    puts "supply pads: $trimmed VIA23 stacks trimmed to the VIA34 pad, $fills M3 fills removed"
    return $trimmed
}

proc via_layer_box {via layer} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    fail "supply pads: via [$via getName] has no shape on [$layer getName]"
}
