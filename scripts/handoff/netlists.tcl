read_db $::env(HANDOFF_DB)
set name [[ord::get_db_block] getName]

# NETLISTS
# With the fill, decap and taps that the final stage leaves out of its own.
write_verilog $::env(HANDOFF_OUT)/$name.physical.v
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)/$name.physical.pg.v
puts "netlists $name done"
