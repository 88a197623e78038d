source flow/setup.tcl
read_db $build_dir/8_final.odb
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
read_spef -corner slow $build_dir/8_final_slow.spef
read_spef -corner fast $build_dir/8_final_fast.spef

# SLACK BY CORNER
set out [open $build_dir/reports/eco_timing.txt w]
foreach corner {slow fast} {
  foreach {check min_max} {setup max hold min} {
    set endpoints [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max -1e-6]
    set line [format "%-4s %-5s  WNS %7.3f ns  TNS %8.3f ns  %4d endpoints" $corner $check \
      [sta::worst_slack -scene $corner -$min_max] [sta::total_negative_slack -scene $corner -$min_max] [llength $endpoints]]
    puts $line
    puts $out $line
  }
}

# ELECTRICAL CHECKS
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco_checks.txt
set source [open $build_dir/reports/eco_checks.txt]
set violators [regexp -all {VIOLATED} [read $source]]
close $source
puts $out "pins over their slew, capacitance or fanout limit: $violators"
puts "pins over their slew, capacitance or fanout limit: $violators"

# WORST PATHS
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/eco_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/eco_hold.txt
close $out
