# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The branch's supply ends on M6 straps, which become its pins. det_top drops
# onto them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The rows of each SRAM pin channel are 8 um long between the macro halos.
# At a 5.4 um pitch one M5 pair crossed them, so their rails were fed from
# one point, beside the clock lead buffers that sit at the macros' clock
# pins; the static drop peaked there (branch-route-3: 0.665% on VDD and
# 0.544% on VSS at u_chain/delaybuf_20_det_clk, 105.3 x 58 um, against
# 0.5%). At 2.7 um three pairs cross every channel row.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The macros' rails run on M4. The core M5 straps cross them and drop onto
# each rail.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# WEST PIN EDGE
# The M4 pins of the west edge lie on every second track over the whole
# height, and the first two M5 pairs stand 2.9 and 5.6 um inside it with a
# via stack on every rail. The pins' wires could not turn between the
# stacks: branch-route-7 and branch-route-8 (10 and 8 threads) both left 10
# violations there, M3 and M4 spacings and a short against the stacks and
# M5 end-of-line keep-outs between two signal wires, and ECO edits cannot
# take off the keep-outs. The stacks of those two pairs come off, so the
# rails within 7 um of the edge are fed by the third pair, 8.3 um in, and
# the two pairs stay joined to the M6 straps.
proc grid_finish {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {[[$block getCoreArea] xMin] + round(7.0 * $dbu)}]
    set removed 0
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box xMax] >= $limit} {
                    continue
                }
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set bottom [[$via getBottomLayer] getName]
                } else {
                    set bottom [[$box getTechLayer] getName]
                    if {[$box getWireShapeType] in {STRIPE FOLLOWPIN}} {
                        continue
                    }
                }
                if {$bottom in {M2 M3 M4}} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
    if {$removed == 0} {
        fail "grid: no via stack found within 7 um of the west pin edge"
    }
    puts "grid: $removed shapes of the via stacks within 7 um of the west pin edge taken off"
}
