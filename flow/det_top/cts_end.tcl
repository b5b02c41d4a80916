source flow/det_top/channels.tcl
clear_channels
