# OUTLINE
# The die is a 3:2 rectangle sized for 46% utilization at the measured cell area.
set die_height 1680.0
if {[info exists ::env(DIE_HEIGHT)]} {
  set die_height $::env(DIE_HEIGHT)
}
set die_width [expr {1.5 * $die_height}]
set core_margin 20.0
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# PLL KEEP-OUT
set keepout_size 250.0
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]

# SRAM PLAN
# The context and header stack sits in the south-west by the intake, the task table in the
# south-east by the AXI pins, and the rotation buffer along the north edge. Pins of every SRAM
# lie on its south edge in R0, so MX turns them north. Lower-left corners in um.
# Each channel carries the pins of the two SRAM rows that face it out through its ends, about
# 400 nets in the context and task channels and 500 in the rotation channel. At 100 and 140 um
# global routing sent many of them round the stacks, so the channels are 160 and 200 um.
set sram_1p_width 784.48
set sram_64_height 64.36
set sram_512_height 191.34
set sram_2p_height 219.77
set channel 160.0
set rotation_channel 200.0
set hdr_y [expr {round(10.0 * (20.0 + $sram_64_height + $channel)) / 10.0}]
set stream_y [expr {round(10.0 * ($hdr_y + $sram_512_height + 20.0)) / 10.0}]
set task_x [expr {$die_width - $core_margin - $sram_1p_width - 20.5}]
set task_lo_y [expr {round(10.0 * (20.0 + $sram_512_height + $channel)) / 10.0}]
set rotation_north_y [expr {$die_height - $core_margin - $sram_2p_height}]
set rotation_south_y [expr {$rotation_north_y - $rotation_channel - $sram_2p_height}]
set macro_plan [list \
  u_ctx_pdu    MX 120.0   20.0 \
  u_hdr        R0 120.0   $hdr_y \
  u_ctx_stream MX 120.0   $stream_y \
  u_task_hi    MX $task_x 20.0 \
  u_task_lo    R0 $task_x $task_lo_y \
  u_rot2       MX 120.0 $rotation_south_y \
  u_rot3       MX 845.5 $rotation_south_y \
  u_rot0       R0 120.0 $rotation_north_y \
  u_rot1       R0 845.5 $rotation_north_y]

# STACK EDGES
# Strips between a stack and the west core edge, where cells would be cut off from the logic.
set west_stacks [list [list 20.0 [expr {$stream_y + $sram_64_height}]] [list $rotation_south_y [expr {$die_height - $core_margin}]]]

# PIN REGIONS
# Ranges in um along each edge, upward on west and east, rightward on north.
set band_low [expr {round($stream_y + $sram_64_height + 10.0)}]
set rx_region [list $band_low [expr {$band_low + 330.0}]]
set scan_region [list [expr {$band_low + 345.0}] [expr {$band_low + 425.0}]]
set keepout_low [lindex $keepout 1]
set reset_region [list [expr {$keepout_low - 53.0}] [expr {$keepout_low - 38.0}]]
set clock_region [list [expr {$keepout_low - 23.0}] [expr {$keepout_low - 8.0}]]
set aw_middle [expr {round(20.0 + $sram_512_height + $channel / 2.0)}]
set aw_region [list [expr {$aw_middle - 25}] [expr {$aw_middle + 25}]]
set east_low [expr {round($task_lo_y + $sram_512_height + 30.0)}]
set wb_region [list $east_low [expr {$east_low + 170}]]
set fwq_region [list [expr {$east_low + 175}] [expr {$east_low + 350}]]
set cpl_region [list [expr {$east_low + 355}] [expr {$east_low + 460}]]
set ring_region [list [expr {$die_width - 400.0}] [expr {$die_width - 280.0}]]
