source flow/setup.tcl
source flow/clock_report.tcl
read_db $build_dir/5_stitch.odb
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
set_routing_layers -signal Metal1-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# CLOCK TREE
# Leaves drive 6 sinks at most, inside the kit's fanout limit of 8 and small enough for the
# registers that the revision B ECOs touch. Wires from the roots get a buffer every 200 um.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 6 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16

# PORT BUDGETS
# The budgets count from the registers' mean arrival, so the SDC is read again on the built tree.
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
estimate_parasitics -placement
report_clock_arrivals $build_dir/reports/cts_clock_built.txt

# SRAM CLOCK PINS
# The tree builder balances the SRAM clock pins to the registers. Where a port's read paths have
# less slack than the paths into it, its clock pin is moved up its branch, one buffer at a time
# and never past a clock gate, which lends the read paths time from the inputs. It stops once
# the input paths keep no more than 0.5 ns over the read paths, or the SRAM is clocked 0.5 ns
# ahead of the registers' mean at the slow corner. A buffer left without loads is removed.
# Inputs are not lent more, because their wires into the SRAM channels grow in routing.
set sram_lead 0.5e-9
set slack_margin 0.5
set register_mean [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend sram_pins $iterm
      }
    }
  }
}

proc slow_latency {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow]
}

proc port_slacks {iterm} {
  set instance [[$iterm getInst] getName]
  set port [string index [[$iterm getMTerm] getName] 0]
  set slacks {}
  foreach direction {-to -from} pins [list [get_pins $instance/${port}_*] [get_pins $instance/${port}_CLK]] {
    set slack 1000.0
    foreach path [find_timing_paths -path_delay max $direction $pins -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    lappend slacks $slack
  }
  return $slacks
}

proc driving_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

set pending $sram_pins
set moves 0
while {[llength $pending]} {
  set next {}
  foreach iterm $pending {
    lassign [port_slacks $iterm] input_slack read_slack
    if {[slow_latency $iterm] <= $register_mean - $sram_lead || $input_slack - $read_slack < $slack_margin} {
      continue
    }
    set net [$iterm getNet]
    set buffer [driving_buffer $net]
    if {$buffer eq ""} {
      puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reached the top of its branch"
      continue
    }
    # The net above must stay within the fanout limit of 8 with the SRAM pin on it.
    set upstream [[$buffer findITerm A] getNet]
    set loads [expr {[llength [$upstream getITerms]] - 1 + ([llength [$net getITerms]] > 2)}]
    if {$loads > 8} {
      continue
    }
    $iterm disconnect
    $iterm connect $upstream
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    incr moves
    lappend next $iterm
  }
  set pending $next
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts "moved the SRAM clock pins up $moves buffers in all"
report_clock_arrivals $build_dir/reports/cts_clock_sram.txt

# TIMING REPAIR
# Scan enable is freed here so the shift paths between neighbouring flops get hold repair. Both
# modes hold it constant, so its own fanout tree is not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 500
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# DETAILED PLACEMENT
# Legalizing the hold buffers moves cells, so hold is repaired once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose

# REPORTS
read_sdc flow/sdc/func.sdc
estimate_parasitics -placement
report_clock_arrivals $build_dir/reports/cts_clock.txt
set report $build_dir/reports/cts_timing.txt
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
report_design_area

write_db $build_dir/6_cts.odb
