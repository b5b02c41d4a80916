source flow/lib/common.tcl
load_stage grt

# DETAILED ROUTE
set_routing_layers -signal $design(min_layer)-$design(max_layer) \
    -clock $design(min_clock_layer)-$design(max_layer)
detailed_route -output_drc [report_file route.drc.rpt] -droute_end_iter $design(route_iterations) \
    -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations"

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so this finds nothing
# unless the rules change.
check_antennas -report_file [report_file route.antenna.rpt]

save_stage route
