# PIN REGIONS
source flow/outline.tcl
# Ranges are in um along each edge, upward on west and east, rightward on north.
set block [ord::get_db_block]
proc ports_matching {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return $names
}

# west, at the mouth of the datapath band
set_io_pin_constraint -region left:[join $rx_region -] -pin_names [ports_matching {^(rx|ti)_}]

# west, north of the receive pins
set_io_pin_constraint -region left:[join $scan_region -] -pin_names [ports_matching {^(scan_|test_mode$)}]

# east, AW at the east end of the task channel
set_io_pin_constraint -region right:[join $aw_region -] -pin_names [ports_matching {^axi_aw}]

# east, between the task table and the keep-out
set_io_pin_constraint -region right:[join $wb_region -] -pin_names [ports_matching {^axi_[wb]}]
set_io_pin_constraint -region right:[join $fwq_region -] -pin_names [ports_matching {^fwq_}]
set_io_pin_constraint -region right:[join $cpl_region -] -pin_names [ports_matching {^cpl_}]

# east, just below the keep-out where the PLL sits
# The core reset comes from the same corner as the PLL, beside its clock.
set_io_pin_constraint -region right:[join $reset_region -] -pin_names [ports_matching {^core_rst_n$}]
set_io_pin_constraint -region right:[join $clock_region -] -pin_names [ports_matching {^core_clk$}]

# north, west of the keep-out
set_io_pin_constraint -region top:[join $ring_region -] -pin_names [ports_matching {^ring_}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
