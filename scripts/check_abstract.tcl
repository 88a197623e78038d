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
proc give_up {name detail} {
  global passed failed
  puts "FAIL $name: $detail"
  puts "$passed passed, [expr {$failed + 1}] failed"
  exit 1
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc over_keepout {box} {
  global keepout_x1 keepout_y1 keepout_x2 keepout_y2
  return [expr {[$box xMin] < $keepout_x2 && [$box xMax] > $keepout_x1 && [$box yMin] < $keepout_y2 && [$box yMax] > $keepout_y1}]
}
proc box_text {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
proc box_layer {box} {
  if {[$box getTechVia] ne "NULL"} {
    return "via [[$box getTechVia] getName]"
  }
  return [[$box getTechLayer] getName]
}

# READ BACK
if {![info exists ::env(LEF)] || ![file exists $::env(LEF)]} {
  give_up abstract "LEF is unset or missing"
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
if {[catch {read_lef $::env(LEF)} message]} {
  give_up parse "$::env(LEF) is not read: $message"
}
set master [[ord::get_db] findMaster lemongrass_ddp]
if {$master eq "NULL"} {
  give_up parse "$::env(LEF) holds no macro lemongrass_ddp"
}
set width [$master getWidth]
set height [$master getHeight]
verdict 1 parse "$::env(LEF): macro lemongrass_ddp, [um $width] x [um $height] um"

# KEEP-OUT
if {[catch {source flow/outline.tcl} message] || ![info exists keepout] || [llength $keepout] != 4} {
  give_up keep-out "no keep-out from flow/outline.tcl"
}
lassign [lmap value $keepout {ord::microns_to_dbu $value}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set on_outline [expr {0 <= $keepout_x1 && $keepout_x1 < $keepout_x2 && $keepout_x2 <= $width
                      && 0 <= $keepout_y1 && $keepout_y1 < $keepout_y2 && $keepout_y2 <= $height}]
set detail "x [um $keepout_x1] to [um $keepout_x2], y [um $keepout_y1] to [um $keepout_y2] um"
if {!$on_outline} {
  give_up keep-out "$detail, off the [um $width] x [um $height] um outline"
}
verdict 1 keep-out "$detail, on the outline"

# OBSTRUCTIONS
set layers {}
foreach box [$master getObstructions] {
  dict lappend layers [box_layer $box] $box
}
if {![dict size $layers]} {
  give_up obstructions "none"
}
verdict 1 obstructions "shapes [llength [$master getObstructions]] on [join [dict keys $layers] {, }]"
foreach {layer boxes} $layers {
  set over {}
  foreach box $boxes {
    if {[over_keepout $box]} {
      lappend over $box
    }
  }
  set detail "shapes [llength $boxes], over the keep-out [llength $over]"
  if {[llength $over]} {
    append detail " (first [box_text [lindex $over 0]])"
  }
  verdict [expr {![llength $over]}] "obstruction $layer" $detail
}

# PINS
set pin_shapes 0
set over {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr pin_shapes
      if {[over_keepout $box]} {
        lappend over "[$mterm getName] [box_layer $box] [box_text $box]"
      }
    }
  }
}
set detail "pins [llength [$master getMTerms]], shapes $pin_shapes, over the keep-out [llength $over]"
if {[llength $over]} {
  append detail " (first [lindex $over 0])"
}
verdict [expr {$pin_shapes > 0 && ![llength $over]}] pins $detail

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
