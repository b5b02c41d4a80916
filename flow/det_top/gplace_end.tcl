source flow/det_top/channels.tcl

# The channels open to the repair buffers and the clock tree from here on.
puts "channels opened: [open_channels]"
