source flow/det_top/channels.tcl

# Global placement keeps logic out of the channels. Their rows and taps stay.
puts "channels closed for global placement: [llength [close_channels]]"
