source flow/setup.tcl
read_db $build_dir/7_groute.odb

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# ANTENNAS AFTER ROUTING
check_antennas -report_file $build_dir/reports/route_antenna.txt

write_db $build_dir/7_route.odb
