#!/usr/bin/env tclsh

if {[llength $argv] != 1} {
    puts stderr "usage: build_kit.tcl KIT_DIR"
    exit 2
}
set kit_dir [file normalize [lindex $argv 0]]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Withdrawn by the memory release. Nothing in the run-time kit may offer it.
set withdrawn {fakeram_256x128}

# DFFHQx4 has Q but no scan twin, so every flop must map to DFFHQN.
set no_scan_twin {DFFHQx4_ASAP7_75t_*}
set platform_excluded {*x1p*_ASAP7* *xp*_ASAP7*}

file delete -force $kit_dir.tmp
file mkdir $kit_dir.tmp/mem/lef $kit_dir.tmp/mem/lib $kit_dir.tmp/mem/verilog

# MEMORY LIST
set memories {}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn} {
        puts "withdrawn: $name"
        continue
    }
    set lib $lib_dir/$name.lib
    if {![file exists $lib]} {
        puts "no liberty view, left out: $name"
        continue
    }
    file copy $lef $kit_dir.tmp/mem/lef/$name.lef
    file copy $lib $kit_dir.tmp/mem/lib/$name.lib
    foreach model [glob -nocomplain $platform/verilog/$name.v $platform/verilog/$name.sv] {
        file copy $model $kit_dir.tmp/mem/verilog/[file tail $model]
    }
    lappend memories $name
}
set list_file [open $kit_dir.tmp/memories.txt w]
puts $list_file [join $memories \n]
close $list_file

foreach name $withdrawn {
    if {[llength [glob -nocomplain $kit_dir.tmp/mem/*/$name.*]] != 0} {
        puts stderr "withdrawn macro $name left in the run-time kit"
        exit 1
    }
}

# STANDARD CELL LIBERTY
# Decompressed copies, with the cells that have no scan twin marked dont_use.
proc copy_liberty {source target patterns} {
    if {[file extension $source] eq ".gz"} {
        set in [open "|gzip -dc $source" r]
    } else {
        set in [open $source r]
    }
    set out [open $target w]
    set marked 0
    while {[gets $in line] >= 0} {
        puts $out $line
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            foreach pattern $patterns {
                if {[string match $pattern $cell]} {
                    puts $out "    dont_use : true ;"
                    incr marked
                    break
                }
            }
        }
    }
    close $in
    close $out
    return $marked
}

set corners {slow SS typical TT fast FF}
set flavors {R RVT L LVT SL SLVT}
set groups {AO INVBUF OA SIMPLE SEQ}
array set libs {}
foreach {corner code} $corners {
    file mkdir $kit_dir.tmp/lib/$corner
    foreach {tag vt} $flavors {
        set libs($corner,$tag) {}
        foreach group $groups {
            set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]]
            # SIMPLE RVT FF comes in two releases; the platform's corner
            # lists name the earlier one, as for every other library.
            if {[llength $found] > 1} {
                set found [lrange $found 0 0]
            }
            if {[llength $found] != 1} {
                puts stderr "expected one $group $vt $code library, found [llength $found]"
                exit 1
            }
            set source [lindex $found 0]
            set name [regsub {\.gz$} [file tail $source] {}]
            set target $kit_dir.tmp/lib/$corner/$name
            set marked [copy_liberty $source $target $no_scan_twin]
            if {$group eq "SEQ" && $marked != 1} {
                puts stderr "$name: expected one DFFHQx4 cell, marked $marked"
                exit 1
            }
            lappend libs($corner,$tag) $kit_dir/lib/$corner/$name
        }
    }
}

# KIT SETTINGS
set out [open $kit_dir.tmp/kit.tcl w]
puts $out "set kit(dir) $kit_dir"
puts $out "set kit(platform) $platform"
puts $out "set kit(tech_lef) $platform/lef/asap7_tech_1x_201209.lef"
foreach {tag vt} $flavors {
    puts $out "set kit(cell_lef,$tag) $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
    puts $out "set kit(cell_gds,$tag) $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds"
}
# The flow places LVT cells. RVT and SLVT are loaded as well, for the Vt
# swap of the ECO stage, and stay dont_use in every other stage.
puts $out "set kit(flavors) {R L SL}"
puts $out "set kit(corners) {slow typical fast}"
foreach {corner code} $corners {
    foreach {tag vt} $flavors {
        puts $out "set kit(lib,$corner,$tag) {$libs($corner,$tag)}"
    }
}
puts $out "set kit(memories) {$memories}"
foreach name $memories {
    puts $out "set kit(mem_lef,$name) $kit_dir/mem/lef/$name.lef"
    puts $out "set kit(mem_lib,$name) $kit_dir/mem/lib/$name.lib"
}
puts $out "set kit(withdrawn) {$withdrawn}"
puts $out "set kit(dont_use) {$no_scan_twin $platform_excluded}"
puts $out "set kit(site) asap7sc7p5t"
puts $out "set kit(tap_cell) TAPCELL_ASAP7_75t_L"
puts $out "set kit(tie_hi) {TIEHIx1_ASAP7_75t_L H}"
puts $out "set kit(tie_lo) {TIELOx1_ASAP7_75t_L L}"
puts $out "set kit(buffer) {BUFx2_ASAP7_75t_L A Y}"
close $out

file delete -force $kit_dir
file rename $kit_dir.tmp $kit_dir
puts "kit: [llength $memories] memories in $kit_dir/memories.txt"
