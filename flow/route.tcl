source flow/setup.tcl
read_db $build_dir/7_groute.odb
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# ANTENNA REPAIR
# Long routed nets can break the antenna rule that global routing met. Diodes go in with the
# fill taken out, the fill comes back, and the router mends the nets it touched.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement $fill_cells
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/route_antenna.txt

write_db $build_dir/7_route.odb
