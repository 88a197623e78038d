set passed 0
set failed 0
proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL database: ODB is unset or missing"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc same_box {box values} {
  foreach edge {xMin yMin xMax yMax} value $values {
    if {abs([um [$box $edge]] - $value) > 0.001} {
      return 0
    }
  }
  return 1
}

# TARGETS
source flow/outline.tcl
set die_target [list 0 0 $die_width $die_height]
set utilization_target 46.0
set utilization_band 5.0
set package rtl/ddp_pkg.sv
set scan_chains 0
if {[file exists $package]} {
  set file [open $package]
  regexp {SCAN_CHAINS\s*=\s*(\d+)} [read $file] -> scan_chains
  close $file
}

# OUTLINE
set die [$block getDieArea]
verdict [same_box $die $die_target] outline "die [um [$die dx]] x [um [$die dy]] um"
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2

# MACROS
set macro_area 0.0
set core [$block getCoreArea]
foreach {name orient x y} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 "macro $name" "[llength $found] SRAM instances match"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set at [list [um [$box xMin]] [um [$box yMin]]]
  set ok [expr {abs([lindex $at 0] - $x) < 0.01 && abs([lindex $at 1] - $y) < 0.01}]
  set ok [expr {$ok && [$inst getOrient] eq $orient && [$inst getOrient] in {R0 MX}}]
  set ok [expr {$ok && [$inst getPlacementStatus] in {FIRM LOCKED}}]
  set ok [expr {$ok && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set ok [expr {$ok && ([um [$box xMax]] <= $keepout_x1 || [um [$box yMax]] <= $keepout_y1)}]
  verdict $ok "macro $name" "[$inst getName] at $at [$inst getOrient] [$inst getPlacementStatus]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + [um $width] * [um $height]}]
    }
  }
}

# KEEP-OUT
set inside 0
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  # Fill cells take no part in utilization.
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set box [$inst getBBox]
  if {[um [$box xMax]] > $keepout_x1 && [um [$box yMax]] > $keepout_y1} {
    incr inside
  }
}
verdict [expr {$unplaced == 0}] "cells placed" "$unplaced standard cells unplaced"
verdict [expr {$inside == 0}] "keep-out cells" "$inside standard cells in the keep-out"

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[um [$box xMax]] > $keepout_x1 && [um [$box yMax]] > $keepout_y1} {
        incr shapes
      }
    }
  }
}
verdict [expr {$shapes == 0}] "keep-out supply" "$shapes supply shapes in the keep-out"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[same_box $box $keepout]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    lappend missing [$layer getName]
  }
}
verdict [expr {![llength $missing]}] "keep-out routing blockage" "layers without one: [expr {[llength $missing] ? $missing : {none}}]"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[same_box [$blockage getBBox] $keepout]} {
    set placement_blocked 1
  }
}
verdict $placement_blocked "keep-out placement blockage" "blockage over $keepout"

# UTILIZATION
# Standard-cell area over the core less the SRAMs and the keep-out.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set keepout_width [expr {min($keepout_x2, [um [$core xMax]]) - max($keepout_x1, [um [$core xMin]])}]
set keepout_height [expr {min($keepout_y2, [um [$core yMax]]) - max($keepout_y1, [um [$core yMin]])}]
set free_area [expr {$core_area - $macro_area - max(0.0, $keepout_width) * max(0.0, $keepout_height)}]
set utilization [expr {100.0 * $cell_area / $free_area}]
# The band is the starting utilization, so it is judged on the placed database only. Later
# stages add the tree, repair and antenna cells, and their figure is printed.
set utilization_text [format "%.1f%% (%.0f um2 of %.0f um2), band %.0f%% to %.0f%%" $utilization $cell_area $free_area \
  [expr {$utilization_target - $utilization_band}] [expr {$utilization_target + $utilization_band}]]
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "final"} {
  puts "INFO utilization: $utilization_text, judged at placement"
} else {
  verdict [expr {abs($utilization - $utilization_target) <= $utilization_band}] utilization $utilization_text
}

# PIN SIDES
set sides {
  {^(rx|ti)_}                            west
  {^(scan_|test_mode$)}                  west
  {^(axi|fwq|cpl)_}                      east
  {^core_(clk|rst_n)$}                   east
  {^ring_}                               north
}
set wrong {}
set on_west {}
set scan_west {}
set supply_wrong 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          incr supply_wrong
        }
      }
    }
    continue
  }
  set side ""
  foreach {pattern expected} $sides {
    if {[regexp $pattern $name]} {
      set side $expected
      break
    }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x1 [um [$box xMin]]
      set y1 [um [$box yMin]]
      set x2 [um [$box xMax]]
      set y2 [um [$box yMax]]
      switch $side {
        west { set ok [expr {$x1 == 0}] }
        east { set ok [expr {$x2 == [lindex $die_target 2] && $y2 <= $keepout_y1}] }
        north { set ok [expr {$y2 == [lindex $die_target 3] && $x2 <= $keepout_x1}] }
        default { set ok 0 }
      }
      set ok [expr {$ok && [[$box getTechLayer] getRoutingLevel] <= 5}]
      if {!$ok} {
        lappend wrong $name
      }
      if {[regexp {^(rx|ti)_} $name]} {
        lappend on_west $y1
      }
      if {[regexp {^(scan_|test_mode$)} $name]} {
        lappend scan_west $y1
      }
    }
  }
}
verdict [expr {![llength $wrong]}] "pin sides" "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
verdict [expr {$supply_wrong == 0}] "supply pins" "$supply_wrong supply pin shapes off TopMetal1"
set ok [expr {[llength $on_west] && [llength $scan_west] && [tcl::mathfunc::min {*}$scan_west] > [tcl::mathfunc::max {*}$on_west]}]
verdict $ok "scan pins" "scan pins lie north of the receive pins"

# ROUTING LAYERS
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
# Signals may use Metal1 to Metal5, so any range inside that passes.
verdict [expr {[[$tech findLayer $low] getRoutingLevel] >= 1 && $high eq "Metal5"}] "routing layers" "$low to $high"

# The database's wires are read back from a DEF, whose NETS section names each segment's layer.
set above 0
set def_file [file join [file dirname $::env(ODB)] check_floorplan_nets.def]
write_def $def_file
set file [open $def_file]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) (TopMetal1|TopMetal2)\M} $line]} {
    incr above
  }
}
close $file
file delete $def_file
verdict [expr {$above == 0}] "signal layers" "$above signal shapes above Metal5"

# SCAN
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan
  } elseif {[regexp {^sg13g2_df} $master]} {
    incr plain
  }
}
verdict [expr {$scan > 0 && $plain == 0}] "scan flops" "$scan scan flops, $plain without scan"

set stitched 0
set scan_ports 0
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[} [$term getName]]} {
    incr scan_ports
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
      incr stitched
    }
  }
}
if {$stitched} {
  verdict [expr {$stitched == $scan_chains}] "scan chains" "$stitched chains stitched, $scan_chains planned"
} else {
  verdict [expr {$scan_ports == $scan_chains && $scan_chains > 0}] "scan ports" "$scan_ports scan inputs, $scan_chains chains planned, not yet stitched"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
