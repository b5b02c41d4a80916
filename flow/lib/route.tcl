source flow/lib/common.tcl
load_stage grt

# DETAILED ROUTE
detailed_route -bottom_routing_layer $design(min_layer) -top_routing_layer $design(max_layer) \
    -output_drc [report_file route.drc.rpt] -droute_end_iter $design(route_iterations) -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations"

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so this finds nothing
# unless the rules change.
check_antennas -report_file [report_file route.antenna.rpt]

save_stage route
