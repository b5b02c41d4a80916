source flow/lib/common.tcl
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    fail "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt. Both have QN only,
# so the function is unchanged. Until the chains are stitched, SI takes the
# flop's own QN, so that timing sees no open scan input.
# The kit's masters differ in pin count, which dbInst swapMaster refuses, so
# each flop is rebuilt under its own name.
set swapped 0
set non_scan {}
set clock_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} {
            fail "no scan twin for $master_name"
        }
        set scan_inst [odb::dbInst_create $block $scan_master "[$inst getName]__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        set output [[$scan_inst findITerm QN] getNet]
        if {$output ne "NULL"} {
            [$scan_inst findITerm SI] connect $output
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        incr swapped
    } elseif {[string match ICG* $master_name]} {
        incr clock_gates
    } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend non_scan [list [$inst getName] $master_name]
    }
}

# NON-SCAN FLOPS
# Only the reset synchronizer flops may stay out of the chains, because the
# kit's scan flops have no reset pin.
set report [open [report_file scan_swap.rpt] w]
puts $report "scan flops swapped: $swapped"
puts $report "clock gates: $clock_gates"
puts $report "non-scan sequential cells: [llength $non_scan]"
set unexpected 0
foreach entry [lsort -index 0 $non_scan] {
    lassign $entry name master_name
    set allowed 0
    foreach pattern $design(non_scan) {
        if {[string match $pattern $name]} {
            set allowed 1
        }
    }
    puts $report [format "  %-60s %-28s %s" $name $master_name [expr {$allowed ? "reset synchronizer" : "NOT ALLOWED"}]]
    if {!$allowed} {
        incr unexpected
    }
}
close $report
puts "scan swap: $swapped flops, $clock_gates clock gates, [llength $non_scan] non-scan"
if {$unexpected != 0} {
    fail "$unexpected sequential cells are neither scan flops nor reset synchronizer flops"
}

save_stage scan
