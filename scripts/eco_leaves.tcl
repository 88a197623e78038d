# Clock leaves near the revision B ECO targets: sinks on each leaf, local density, and the
# slow-corner slew at each leaf with two more flops on it.
# usage: ODB=... openroad -exit -no_init scripts/eco_leaves.tcl
source flow/setup.tcl
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL database: ODB is unset or missing"
  exit 1
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source $platform_dir/setRC.tcl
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
set density_limit 40.0
set bin_um 20.0
set clock_slew_limit_ns 0.150
set added_master sg13g2_sdfrbpq_1

# TARGETS
# The same registers that the placement stage pads.
set targets {
  offset_update {u_placer/s8_offset* u_placer/s8_end_offset* u_placer/end_write_expected*}
  marker_compare {u_delineator/section_left* u_delineator/dl_section*}
  ring_readback {u_ring/result*}
}

# DENSITY MAP
# Cell area in bins of 20 um, fill aside; a register's density is that of the 3 x 3 bins around it.
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {int([um [$box xMin]] / $bin_um)}] [expr {int([um [$box yMin]] / $bin_um)}]]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $bins $key]} {
    set area [expr {$area + [dict get $bins $key]}]
  }
  dict set bins $key $area
}
proc density_at {inst} {
  global bins bin_um
  set box [$inst getBBox]
  set bx [expr {int([um [$box xMin]] / $bin_um)}]
  set by [expr {int([um [$box yMin]] / $bin_um)}]
  set area 0.0
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {[dict exists $bins $key]} {
        set area [expr {$area + [dict get $bins $key]}]
      }
    }
  }
  return [expr {100.0 * $area / (9.0 * $bin_um * $bin_um)}]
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
  set densest 0.0
  foreach inst $registers {
    set densest [expr {max($densest, [density_at $inst])}]
  }
  puts "$group: [llength $registers] registers on [dict size $leaves] leaves, $free free sinks below the fanout limit of $fanout_limit"
  verdict [expr {![llength $over]}] "$group leaves" "leaves over $max_leaf_sinks sinks: [expr {[llength $over] ? [lrange $over 0 5] : {none}}]"
  verdict [expr {$densest <= $density_limit}] "$group density" [format "densest 60 um window around a target %.1f%% (limit %.0f%%)" $densest $density_limit]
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
