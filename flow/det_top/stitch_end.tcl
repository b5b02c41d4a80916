# SCAN OUTPUT GATES
# The last flop of a top chain has no reset, so the stitched scan output
# would be unknown after reset. Each chain's end driver therefore feeds an
# AND2 with scan_en, which holds the port at 0 outside shift, as the RTL does
# for the branch chains 0 to 15.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    fail "scan output gates: no scan_en net"
}
set scan_enable [$scan_enable_port getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
    fail "scan output gates: no AND2x2_ASAP7_75t_L"
}

set gated 0
foreach chain_id [lsort -integer [concat {*}[dict values $::clock_plan(chains)]]] {
    set port [$block findBTerm "scan_out\[$chain_id\]"]
    set driver [$block findInst scan_out_driver_$chain_id]
    if {$port eq "NULL" || $driver eq "NULL"} {
        fail "scan output gates: chain $chain_id has no scan_out port or end driver"
    }
    set port_net [$port getNet]
    set driver_output [$driver findITerm Y]
    if {$port_net eq "NULL" || [$driver_output getNet] ne $port_net} {
        fail "scan output gates: scan_out\[$chain_id\] is not driven by [$driver getName]"
    }

    set tail [odb::dbNet_create $block scan_out_tail_$chain_id]
    $driver_output disconnect
    $driver_output connect $tail

    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain_id]
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $port_net
    $gate setLocation {*}[$driver getLocation]
    $gate setPlacementStatus PLACED
    incr gated
}
puts "scan output gates: $gated chains gated with scan_en"

# The gates go onto legal sites beside the chain ends.
detailed_placement -max_displacement $design(max_displacement)
