source flow/setup.tcl
read_db $build_dir/7_postroute.odb
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/rc.tcl

# SUPPLY AND PLACEMENT
global_connect
check_placement -verbose

# DATABASE AND HAND-OFF VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/8_final.v
write_sdc -no_timestamp $build_dir/8_final.sdc

set abstract_lef $build_dir/8_final.lef
source flow/abstract.tcl

# PARASITICS
set spef_prefix $build_dir/8_final
source flow/extract.tcl

# TIMING ON EXTRACTED PARASITICS
read_spef -corner slow $build_dir/8_final_slow.spef
read_spef -corner fast $build_dir/8_final_fast.spef
set report $build_dir/reports/final_timing.txt
report_clock_skew > $report
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -scenes slow -path_delay max -group_path_count 50 -format end >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 >> $report
report_wns -max >> $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -max
report_tns -max
report_wns -min
report_tns -min
source flow/clock_report.tcl
report_clock_arrivals $build_dir/reports/final_clock.txt
