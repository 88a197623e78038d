source flow/setup.tcl
read_db $build_dir/7_route.odb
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
write_abstract_lef -bloat_occupied_layers $build_dir/8_final.lef

# PARASITICS
# The kit's rules give nominal parasitics. The slow and fast files scale capacitance by 1.12 and
# 0.88, the spread that the sign-off timing applies to these rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final_typ.spef
set source [open $build_dir/8_final_typ.spef]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set count [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "no capacitance unit in the extracted SPEF"
  }
  set target [open $build_dir/8_final_$corner.spef w]
  puts -nonewline $target $scaled
  close $target
}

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
