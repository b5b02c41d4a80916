yosys -import

# SYNTHESIS
# The flow's own synthesis, unchanged. It keeps every RTL module as a module
# of its own, so each unit can be summed from its modules afterwards.
source flow/lib/synth.tcl

# STATISTICS
tee -q -o $out_dir/unit_stat.json stat -json {*}$liberty_args
set handle [open $out_dir/unit_libs.txt w]
puts $handle [join $cell_libs \n]
close $handle

# TABLE
puts [exec python3 scripts/tech/unit_sizes.py $level $out_dir]
