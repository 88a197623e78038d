source flow/setup.tcl
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set db [ord::get_db]

# ANTENNA CELLS AT THE SRAMS
# A diode is placed beside each SRAM input and each gate an SRAM drives, so nets across the
# macros' edges are protected whatever their abstracts state. Inputs tied off need none, as
# the tie cell's diffusion sits next to the pin.
set diode_master [$db findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  global diode_master diode_count
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diode_count
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {[$iterm isInputSignal] && !$tied} {
      add_diode $net {*}[pin_center $iterm]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net {*}[pin_center $load]
        }
      }
    }
  }
}
puts "placed $diode_count antenna cells at the SRAMs"
global_connect
detailed_placement
check_placement -verbose

# ROUTING LAYERS
# Signals and clocks stay on Metal2 to Metal5, with Metal1 left to pin access. Metal2 and Metal3
# are held back for pin access, but by less than the usual 0.65 and 0.5, which overflowed at the
# mouths of the SRAM channels. No vertical layer crosses the SRAMs, so every net from a channel
# turns north around the ends of its stack.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# The tree's non-default rules are taken off. Global routing otherwise drops them one net at a
# time where the SRAM channels are full, and starts its iterations again after each.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
# Overflow stops the stage here, ahead of detailed routing.
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/groute_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Nets into the SRAM channels come out far longer than placement estimated them, so slew,
# capacitance and setup are repaired again on the global routes, and the nets that changed or
# moved are routed again. Scan enable is freed as in the tree stage. Hold waits for the
# extracted parasitics of the post-route stage: the global routes move the clock arrivals by up to
# 0.4 ns against the tree stage's estimate, and hold repair here, rerouting after each change,
# had not finished 881 endpoints after 40 minutes.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 500
global_route -start_incremental
detailed_placement
global_route -end_incremental
read_sdc flow/sdc/func.sdc

# ANTENNA REPAIR
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas -report_file $build_dir/reports/groute_antenna.txt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set report $build_dir/reports/groute_timing.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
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

# FILL
# Plain fill only, because decap cells break the kit's Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build_dir/7_groute.odb
