#!/usr/bin/env tclsh
# Print the RTL files of a design description, globs expanded, in read order.

package require json

if {[llength $argv] != 1} {
    puts stderr "usage: design_files.tcl designs/NAME.json"
    exit 2
}
set handle [open [lindex $argv 0] r]
set description [json::json2dict [read $handle]]
close $handle

set files {}
foreach pattern [dict get $description files] {
    set matches [lsort [glob -nocomplain $pattern]]
    if {[llength $matches] == 0} {
        puts stderr "no file matches $pattern"
        exit 1
    }
    foreach path $matches {
        if {$path ni $files} {
            lappend files $path
        }
    }
}
puts [join $files \n]
