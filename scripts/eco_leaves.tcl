# Clock leaves near the revision B ECO targets: sinks on each leaf, free area beside the
# targets, and the slow-corner slew at each leaf with two more flops on it.
# usage: ODB=... openroad -exit -no_init scripts/eco_leaves.tcl
source flow/setup.tcl
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL database: ODB is unset or missing"
  exit 1
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
set block [ord::get_db_block]
set failed 0
proc verdict {ok name detail} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# LIMITS
set max_leaf_sinks 6
set fanout_limit 8
set bin_um 20.0
set clock_slew_limit_ns 0.150
set added_master sg13g2_sdfrbpq_1

# TARGETS
# The same registers that the placement stage pads.
# Each group has the cells that its ECO is estimated to add there.
set targets {
  offset_update {u_placer/s8_offset* u_placer/s8_end_offset* u_placer/end_write_expected*}
  marker_compare {u_delineator/section_left* u_delineator/dl_section*}
  ring_readback {u_ring/result*}
}
set eco_cells {offset_update 30 marker_compare 160 ring_readback 20}

# OCCUPIED AREA
# Cell and macro area in bins of 20 um, fill aside. The free area of a group is that of the
# bins within one bin of its registers.
set bins [dict create]
set cell_area 0.0
set cell_count 0
proc occupy {x1 y1 x2 y2} {
  global bins bin_um
  for {set bx [expr {int($x1 / $bin_um)}]} {$bx * $bin_um < $x2} {incr bx} {
    for {set by [expr {int($y1 / $bin_um)}]} {$by * $bin_um < $y2} {incr by} {
      set w [expr {min($x2, ($bx + 1) * $bin_um) - max($x1, $bx * $bin_um)}]
      set h [expr {min($y2, ($by + 1) * $bin_um) - max($y1, $by * $bin_um)}]
      if {$w <= 0 || $h <= 0} {
        continue
      }
      set key [list $bx $by]
      set area [expr {$w * $h}]
      if {[dict exists $bins $key]} {
        set area [expr {$area + [dict get $bins $key]}]
      }
      dict set bins $key $area
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set box [$inst getBBox]
  occupy [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
  }
}
set mean_cell_um2 [expr {$cell_area / $cell_count}]
proc free_area {insts} {
  global bins bin_um
  set keys [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set bx [expr {int([um [$box xMin]] / $bin_um)}]
    set by [expr {int([um [$box yMin]] / $bin_um)}]
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        dict set keys [list [expr {$bx + $dx}] [expr {$by + $dy}]] 1
      }
    }
  }
  set free 0.0
  foreach key [dict keys $keys] {
    set used 0.0
    if {[dict exists $bins $key]} {
      set used [dict get $bins $key]
    }
    set free [expr {$free + max(0.0, $bin_um * $bin_um - $used)}]
  }
  return [list $free [dict size $keys]]
}

# LEAVES
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK}} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set probe_nets [dict create]
foreach {group patterns} $targets {
  set leaves [dict create]
  set registers {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set inst [sta::sta_to_db_inst $cell]
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      lappend registers $inst
      dict set leaves [[$clock getNet] getName] [$clock getNet]
    }
  }
  if {![llength $registers]} {
    verdict 0 "$group targets" "no register matches $patterns"
    continue
  }
  set over {}
  set free 0
  foreach name [dict keys $leaves] {
    set sinks [llength [clock_sinks [dict get $leaves $name]]]
    incr free [expr {max(0, $fanout_limit - $sinks)}]
    if {$sinks > $max_leaf_sinks} {
      lappend over "$name:$sinks"
    }
    dict set probe_nets $name [dict get $leaves $name]
  }
  lassign [free_area $registers] free_um2 windows
  set need_um2 [expr {2.0 * [dict get $eco_cells $group] * $mean_cell_um2}]
  puts "$group: [llength $registers] registers on [dict size $leaves] leaves, $free free sinks below the fanout limit of $fanout_limit"
  verdict [expr {![llength $over]}] "$group leaves" "leaves over $max_leaf_sinks sinks: [expr {[llength $over] ? [lrange $over 0 5] : {none}}]"
  verdict [expr {$free_um2 >= $need_um2}] "$group room" [format "%.0f um2 free in %d bins of %.0f um beside the targets, %.0f um2 needed for twice the ECO's %d cells" \
    $free_um2 $windows $bin_um $need_um2 [dict get $eco_cells $group]]
}

# TWO MORE SINKS
# Two flops are added beside the driver of every probed leaf in this session only, and the
# slew at each clock pin of the leaf is read with placement parasitics, before and after.
proc worst_leaf_slew {nets} {
  set worst 0.0
  set where ""
  foreach net $nets {
    foreach iterm [clock_sinks $net] {
      set pin [get_pins [$iterm getName /]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [$iterm getName /]
      }
    }
  }
  return [list $worst $where]
}
estimate_parasitics -placement
set nets [dict values $probe_nets]
lassign [worst_leaf_slew $nets] before before_pin

set master [[ord::get_db] findMaster $added_master]
set added 0
foreach net $nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] x y
  for {set i 0} {$i < 2} {incr i} {
    set inst [odb::dbInst_create $block $master "eco_probe_$added"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $net
    incr added
  }
}
estimate_parasitics -placement
lassign [worst_leaf_slew $nets] after after_pin
puts [format "leaf slew at the slow corner: %.3f ns now (%s), %.3f ns with %d added flops (%s)" $before $before_pin $after $added $after_pin]
verdict [expr {$added == 2 * [llength $nets] && $after <= $clock_slew_limit_ns}] "leaf slew with two more sinks" \
  [format "%.3f ns on %d leaves (limit %.3f ns, the clock-pin bar at the typical corner)" $after [llength $nets] $clock_slew_limit_ns]
exit [expr {$failed ? 1 : 0}]
