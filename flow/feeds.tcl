# SUPPLY FEED POINTS
# The chip's TopMetal2 straps run east to west in VDD and VSS pairs every 200 um and reach the
# block only through vias onto its upright TopMetal1 straps and ring. The pairs are centred at
# y = 100 + 200k um, with VDD 10 um below the centre and VSS 10 um above, and each crossing is
# printed as a feed point for the drop analysis.
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set pair_pitch 200.0
set pair_offset 100.0
set half_gap 10.0
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$wire getDY] > [$wire getDX]} {
        dict lappend straps $net_name [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
          [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
      }
    }
  }
}

puts "\[power\]"
foreach {net_name side} {VDD -1 VSS 1} {
  set points {}
  for {set center $pair_offset} {$center < [ord::dbu_to_microns [$die yMax]]} {set center [expr {$center + $pair_pitch}]} {
    set y [expr {$center + $side * $half_gap}]
    foreach strap [lsort -real -index 0 [dict get $straps $net_name]] {
      lassign $strap x low high
      if {$y > $low && $y < $high} {
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
  }
  puts "sources.$net_name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
  puts "# $net_name: [llength $points] feed points on [llength [dict get $straps $net_name]] straps"
}
