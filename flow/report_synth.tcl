source flow/setup.tcl
read_db $build_dir/1_synth.odb

# CELL COUNT AND AREA
set counts [dict create all 0 buffer 0 tie 0 macro 0 flop 0 logic 0]
set areas [dict create all 0.0 buffer 0.0 tie 0.0 macro 0.0 flop 0.0 logic 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^sg13g2_buf_} $name]} {
    set kind buffer
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} $name]} {
    set kind tie
  } elseif {[regexp {^sg13g2_s?df} $name]} {
    set kind flop
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind ne "macro"} {
    dict incr counts all
    dict set areas all [expr {[dict get $areas all] + $area}]
  }
}

puts [format "%-34s %8s %12s" group cells area_um2]
puts [format "%-34s %8d %12.1f" "standard cells" [dict get $counts all] [dict get $areas all]]
puts [format "%-34s %8d %12.1f" "  buffers" [dict get $counts buffer] [dict get $areas buffer]]
puts [format "%-34s %8d %12.1f" "  ties" [dict get $counts tie] [dict get $areas tie]]
puts [format "%-34s %8d %12.1f" "  flip-flops" [dict get $counts flop] [dict get $areas flop]]
puts [format "%-34s %8d %12.1f" "  other logic" [dict get $counts logic] [dict get $areas logic]]
set bare_count [expr {[dict get $counts all] - [dict get $counts buffer] - [dict get $counts tie]}]
set bare_area [expr {[dict get $areas all] - [dict get $areas buffer] - [dict get $areas tie]}]
puts [format "%-34s %8d %12.1f" "without buffers and ties" $bare_count $bare_area]
puts [format "%-34s %8d %12.1f" "SRAM macros" [dict get $counts macro] [dict get $areas macro]]
