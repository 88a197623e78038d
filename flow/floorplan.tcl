source flow/setup.tcl
read_db $build_dir/1_synth.odb
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# NETLIST CLEAN-UP
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
# ABC's buffers are removed, so repair works from the bare logic.
remove_buffers

# DIE AND CORE
source flow/outline.tcl
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite

# TRACKS
# Tracks on Metal1 to Metal5 follow the cell grid (0.48 um sites, 3.78 um rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal1-Metal5

# PLL KEEP-OUT
lassign [lmap value $keepout {ord::microns_to_dbu $value}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
  }
}

# SRAM PLACEMENT
foreach {name orient x y} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM instance under $name, found [llength $found]"
  }
  set inst [lindex $found 0]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
}

# ROWS
# Rows stop 20 um short of every SRAM, which gives each its halo, and clear the keep-out.
cut_rows -halo_width_x 20 -halo_width_y 20

# No rows between the west stacks and the core edge. Cells there reach the logic only round
# the macros, and their clock leaves too.
set strip_east [ord::microns_to_dbu 120.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $strip_east} {
    continue
  }
  foreach stack $west_stacks {
    lassign [lmap value $stack {ord::microns_to_dbu $value}] stack_low stack_high
    if {[$box yMin] < $stack_high && [$box yMax] > $stack_low} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# Rows that reach into the keep-out end 1 um short of it, because the cells' wells and implants
# stand up to 0.16 um beyond their outlines.
set row_margin [ord::microns_to_dbu 1.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 - $row_margin || [$box xMax] <= $keepout_x1 - $row_margin} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keepout_x1 - $row_margin - $row_x) / [$site getWidth]}]
  set row_name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $row_name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# PINS
source flow/pins.tcl

write_db $build_dir/2_floorplan.odb
