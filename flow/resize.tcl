source flow/setup.tcl
read_db $build_dir/5_place.odb
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
set_routing_layers -signal Metal1-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SETUP REPAIR
# Placed setup repair, so the placed figures carry the sizing that the tree stage would add anyway.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 1000 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report $build_dir/reports/resize_func_slow.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -scenes slow -path_delay max -group_path_count 50 -format end >> $report
report_wns -max >> $report
report_tns -max >> $report
report_wns -max
report_tns -max
report_design_area

write_db $build_dir/5_resize.odb
