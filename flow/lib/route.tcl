# Detailed routing

source flow/lib/open.tcl
source flow/$level/route.tcl
read_db $out/groute.odb
if {![grt::have_routes]} { error "$out/groute.odb has no global routes" }

# Route on M1 to the top layer, supply included, or from the level's own
# bottom layer
set bottom_layer M1
if {[info exists route_bottom_layer]} { set bottom_layer $route_bottom_layer }
set_routing_layers -signal $bottom_layer-$max_routing_layer -clock $bottom_layer-$max_routing_layer
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $out/route_antennas.rpt

# Stop on a net left open or a violation left over
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"
set allowed 0
if {[info exists route_violations_allowed]} { set allowed $route_violations_allowed }
if {$violations > $allowed} {
  write_db $out/route_failed.odb
  error "detailed routing left $violations violations, see $out/route_drc.rpt"
}

write_db $out/route.odb
