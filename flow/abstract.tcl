# PLL KEEP-OUT
source flow/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout {ord::microns_to_dbu $value}] keepout_x1 keepout_y1 keepout_x2 keepout_y2

# The floorplan's keep-out obstructions are left out, so that only the block's own shapes decide
# which layers the abstract obstructs. TopMetal2, which holds no other shape, stays free for the chip.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $keepout_x1 && [$box yMin] >= $keepout_y1 && [$box xMax] <= $keepout_x2 && [$box yMax] <= $keepout_y2} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $abstract_lef

# KEEP-OUT CUT FROM THE OBSTRUCTIONS
# write_abstract_lef obstructs the block's whole bounding box on every layer that holds a shape,
# the keep-out included. Each obstruction rectangle is replaced by its parts outside the keep-out,
# where the layout holds no shape (make check-keepout).
set channel [open $abstract_lef]
set lines [split [read -nonewline $channel] \n]
close $channel
set in_obstructions 0
set rectangles 0
set abstract {}
foreach line $lines {
  set statement [string trim $line]
  if {$statement eq "OBS"} {
    set in_obstructions 1
  } elseif {$statement eq "END"} {
    set in_obstructions 0
  }
  if {!$in_obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x1 y1 x2 y2]} {
    lappend abstract $line
    continue
  }
  incr rectangles
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  if {$x1 >= $keepout_x2 || $x2 <= $keepout_x1 || $y1 >= $keepout_y2 || $y2 <= $keepout_y1} {
    lappend abstract $line
    continue
  }
  set low [expr {max($y1, $keepout_y1)}]
  set high [expr {min($y2, $keepout_y2)}]
  foreach part [list [list $x1 $y1 $x2 $keepout_y1] [list $x1 $keepout_y2 $x2 $y2] \
                     [list $x1 $low $keepout_x1 $high] [list $keepout_x2 $low $x2 $high]] {
    lassign $part left bottom right top
    if {$right > $left && $top > $bottom} {
      lappend abstract "${indent}RECT  [join [lmap value $part {format %.11g [expr {double($value) / $dbu}]}]] ;"
    }
  }
}
if {!$rectangles} {
  error "abstract: $abstract_lef holds no obstruction rectangle"
}
set channel [open $abstract_lef w]
puts $channel [join $abstract \n]
close $channel
