# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Every signal of an interface carries the interface's budget in both directions.
proc set_port_budget {ports outside budget} {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# receive stream and task install, west edge
set_port_budget {rx_* ti_*} $core_outside 3.8

# AXI write master, east edge
set_port_budget {axi_*} $core_outside 4.25

# firmware queue and completions, east edge
set_port_budget {fwq_* cpl_*} $core_outside 3.4

# register ring, north edge
set_port_budget {ring_in ring_out ring_frame_in ring_frame_out} $ring_outside 16.0

# scan and test mode
# The last chain holds the ring_clk flops, so its ports are timed on that clock.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set_port_budget [list test_mode scan_en] $core_outside $scan_budget
set ring_scan_ports [list "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"]
set core_scan_ports {}
foreach port [get_ports -quiet {scan_in* scan_out*}] {
  if {[get_full_name $port] ni $ring_scan_ports} {
    lappend core_scan_ports [get_full_name $port]
  }
}
set_port_budget $core_scan_ports $core_outside $scan_budget
set_port_budget $ring_scan_ports $ring_outside $scan_budget

# RESETS
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
# The resets are asserted asynchronously and released through a synchronizer in their own domain.
# Only the wire to the synchronizers is bounded, to one core period.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Hold is not defined for an asynchronous assertion.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CROSSINGS BETWEEN CORE_CLK AND RING_CLK
# The clocks are asynchronous and every crossing goes through a two-flop synchronizer or a held word.
# A bound of one core period keeps the skew between the bits of a held word below one sampling edge.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
