source flow/setup.tcl
read_db $build_dir/4_pdn.odb
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
set_routing_layers -signal Metal1-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# PORT BUFFERS
buffer_ports

# ROOM FOR THE REVISION B ECOS
# The registers that the offset ECO and the marker-pointer ECO change get padding, so that
# their rows stay near 40% density and the ECO cells find room beside them.
set eco_patterns {
  u_placer/s8_offset* u_placer/s8_end_offset* u_placer/end_write_expected*
  u_delineator/section_left* u_delineator/dl_section* u_ring/result*
}
set eco_registers {}
foreach pattern $eco_patterns {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    error "no ECO target register matches $pattern"
  }
  lappend eco_registers {*}$found
}
set_placement_padding -instances $eco_registers -left 12 -right 12
puts "ECO target registers padded: [llength $eco_registers]"

# GLOBAL PLACEMENT
# Timing-driven placement keeps the sizing and fanout trees of its trial repairs. Without it the
# repair left chains of sg13g2_buf_1 fanout trees on every long path.
global_placement -skip_io -density 0.60 -pad_left 1 -pad_right 1
source flow/pins.tcl
global_placement -density 0.60 -pad_left 1 -pad_right 1 -routability_driven -timing_driven \
  -keep_resize_below_overflow 0.3

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SCAN PLAN
source flow/dft.tcl
report_dft_plan

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report $build_dir/reports/place_func_slow.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $report
report_checks -scenes fast -path_delay min -group_path_count 1 >> $report
report_wns -max >> $report
report_tns -max >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -max
report_tns -max
report_design_area

write_db $build_dir/5_place.odb
