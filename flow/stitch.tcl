source flow/setup.tcl
read_db $build_dir/5_resize.odb
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
set_routing_layers -signal Metal1-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK OF EACH FLOP
# Walk back from a clock pin through clock gates and buffers to the port.
set clock_of_net [dict create]
proc clock_port {net} {
  global clock_of_net
  set start $net
  set port ""
  for {set depth 0} {$depth < 64 && $port eq ""} {incr depth} {
    if {[dict exists $clock_of_net [$net getName]]} {
      set port [dict get $clock_of_net [$net getName]]
      break
    }
    foreach term [$net getBTerms] {
      set port [$term getName]
    }
    if {$port ne ""} {
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  dict set clock_of_net [$start getName] $port
  return $port
}

proc pin_of {inst name} {
  return [$inst findITerm $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[pin_of $inst CLK] getNet]]
  if {$port ni {core_clk ring_clk}} {
    error "flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domain $port $inst
  lappend flops $inst
}
puts "scan flops: [llength $flops] ([llength [dict get $domain core_clk]] core_clk, [llength [dict get $domain ring_clk]] ring_clk)"

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is always followed by its own second stage, so its output
# feeds nothing else and no chain ends on it.
set second_of [dict create]
set followers [dict create]
foreach inst $flops {
  if {![regexp {(^|/)u_[a-z_]*sync/first\$} [$inst getName]]} {
    continue
  }
  set next ""
  foreach load [[[pin_of $inst Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
      set next [$load getInst]
    }
  }
  if {$next eq ""} {
    error "no second stage behind [$inst getName]"
  }
  dict set second_of [$inst getName] $next
  dict set followers [$next getName] 1
  puts "synchronizer [$inst getName] -> [$next getName]"
}

# CHAIN ORDER
# Units are single flops or synchronizer pairs. A group is cut at its median height into two
# lanes, and the chain runs east along the lower lane and back west along the upper one, so
# both of its ends lie at the west edge where the scan pins are.
proc unit_list {insts} {
  global second_of followers
  set units {}
  foreach inst $insts {
    if {[dict exists $followers [$inst getName]]} {
      continue
    }
    lassign [center $inst] x y
    set members [list $inst]
    if {[dict exists $second_of [$inst getName]]} {
      lappend members [dict get $second_of [$inst getName]]
    }
    lappend units [list $x $y $members]
  }
  return $units
}

proc lane_order {units} {
  set units [lsort -integer -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set lower [lsort -integer -increasing -index 0 [lrange $units 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $units $half end]]
  set order {}
  foreach unit [concat $lower $upper] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# Core flops are cut into 16 bands of equal flop count from south to north.
set core_chains 16
set core_units [lsort -integer -index 1 [unit_list [dict get $domain core_clk]]]
set core_total [llength [dict get $domain core_clk]]
set chains {}
set band {}
set count 0
set chain_index 0
foreach unit $core_units {
  lappend band $unit
  incr count [llength [lindex $unit 2]]
  if {$chain_index < $core_chains - 1 && $count >= ($chain_index + 1) * $core_total / double($core_chains)} {
    lappend chains [lane_order $band]
    set band {}
    incr chain_index
  }
}
lappend chains [lane_order $band]
lappend chains [lane_order [unit_list [dict get $domain ring_clk]]]
if {[llength $chains] != 17} {
  error "expected 17 chains, built [llength $chains]"
}

# PORT BUFFERS
# Scan pins get a buffer each beside the pin, and scan_en and test_mode one that repair then
# fans out.
set buffer_master [$db findMaster sg13g2_buf_4]

proc port_location {name} {
  set term [[ord::get_db_block] findBTerm $name]
  set box [$term getBBox]
  set x [expr {max([$box xMin], [ord::microns_to_dbu 25.0])}]
  set x [expr {min($x, [[[ord::get_db_block] getCoreArea] xMax] - [ord::microns_to_dbu 25.0])}]
  return [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst name} {
  lassign [port_location $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc buffer_input {name buffer_name net_name} {
  global buffer_master
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $name] getNet]
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set net [odb::dbNet_create $block $net_name]
  foreach load [$port_net getITerms] {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  place_near $buffer $name
  return $net
}

set scan_enable [buffer_input scan_en scan_enable_buffer scan_enable]
buffer_input test_mode test_mode_buffer test_mode_buffered

# STITCHING
proc output_net {inst} {
  set q [pin_of $inst Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return [$q getNet]
}

set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-5s %-9s %6s  %-s" chain clock flops "first flop / last flop"]
set chain_index 0
foreach chain $chains {
  set in_name "scan_in\[$chain_index\]"
  set out_name "scan_out\[$chain_index\]"
  set previous [buffer_input $in_name scan_input_buffer_$chain_index scan_input_$chain_index]
  foreach inst $chain {
    set scan_data [pin_of $inst SCD]
    set scan_select [pin_of $inst SCE]
    foreach iterm [list $scan_data $scan_select] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    $scan_data connect $previous
    $scan_select connect $scan_enable
    set previous [output_net $inst]
  }

  # The RTL ties every scan output low until the chains exist.
  set out_net [[$block findBTerm $out_name] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
      error "$out_name is driven by [$tie getName]"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_output_buffer_$chain_index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  place_near $buffer $out_name

  set clock [expr {$chain_index < $core_chains ? "core_clk" : "ring_clk"}]
  puts $report [format "%-5d %-9s %6d  %s" $chain_index $clock [llength $chain] [[lindex $chain 0] getName]]
  puts $report [format "%-5s %-9s %6s  %s" "" "" "" [[lindex $chain end] getName]]
  incr chain_index
}

# Check the chain ends against the synchronizers, and that every flop was stitched.
set stitched 0
foreach chain $chains {
  incr stitched [llength $chain]
  if {[regexp {(^|/)u_[a-z_]*sync/first\$} [[lindex $chain end] getName]]} {
    error "a chain ends on [[lindex $chain end] getName]"
  }
}
if {$stitched != [llength $flops]} {
  error "stitched $stitched of [llength $flops] flops"
}
puts $report "stitched $stitched flops"
close $report

# ELECTRICAL REPAIR
# Both test inputs are held constant by the SDC, which keeps repair off their nets, so the
# case analysis is lifted here to get their fanout trees built.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose

# TIMING AT THE SLOW CORNER
read_sdc flow/sdc/func.sdc
estimate_parasitics -placement
set report $build_dir/reports/stitch_func_slow.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
report_wns -max >> $report
report_tns -max >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -max
report_tns -max
report_design_area

write_db $build_dir/5_stitch.odb
