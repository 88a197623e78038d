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
set sram_1p_width 784.48
set sram_2p_height 219.77
set task_x [expr {$die_width - $core_margin - $sram_1p_width - 20.5}]
set rotation_north_y [expr {$die_height - $core_margin - $sram_2p_height}]
set rotation_south_y [expr {$rotation_north_y - 140.0 - $sram_2p_height}]
set macro_plan [list \
  u_ctx_pdu    MX 120.0   20.0 \
  u_hdr        R0 120.0  184.4 \
  u_ctx_stream MX 120.0  395.7 \
  u_task_hi    MX $task_x 20.0 \
  u_task_lo    R0 $task_x 311.3 \
  u_rot2       MX 120.0 $rotation_south_y \
  u_rot3       MX 845.5 $rotation_south_y \
  u_rot0       R0 120.0 $rotation_north_y \
  u_rot1       R0 845.5 $rotation_north_y]

# PIN REGIONS
# Ranges in um along each edge, upward on west and east, rightward on north.
set band_low 470.0
set rx_region [list $band_low [expr {$band_low + 330.0}]]
set scan_region [list [expr {$band_low + 345.0}] [expr {$band_low + 425.0}]]
set keepout_low [lindex $keepout 1]
set reset_region [list [expr {$keepout_low - 53.0}] [expr {$keepout_low - 38.0}]]
set clock_region [list [expr {$keepout_low - 23.0}] [expr {$keepout_low - 8.0}]]
set ring_region [list [expr {$die_width - 400.0}] [expr {$die_width - 280.0}]]
