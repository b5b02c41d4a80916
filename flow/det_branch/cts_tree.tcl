# det_branch's clock tree: the stock tree builder, then no register left on
# a net that also drives leaf buffers (cts_sinks.tcl), so that every net
# with a register is a leaf and every trunk net keeps the clock layers at
# global route.
clock_tree_synthesis -root_buf $design(cts_root_buffer) -buf_list $design(cts_buffers) \
    {*}$design(cts_options)
source flow/det_branch/cts_sinks.tcl
set trunk_moves [move_registers_off_trunk_nets $block "cts tree"]
