# Second step of the sizing-recovery trial (make sizing-trial), in a fresh session: times the
# trial database on sign-off's extraction, undoes the swaps that drive a net missing slew or
# capacitance, and reports setup, hold, the swaps left by old and new master, and the area saved.
#
# Inputs: ODB and SWAPS (from scripts/sizing_trial.tcl), SPEF_DIR, OUT.
source flow/setup.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef
array set was {}
set f [open $::env(SWAPS)]
foreach line [split [read $f] "\n"] {
  if {[llength $line] == 3} { set was([lindex $line 0]) [lindex $line 1] }
}
close $f
if {[array size was] == 0} { puts "sizing_revert FAIL: no swap listed in $::env(SWAPS)"; exit 1 }
puts "sizing_revert swaps [array size was]"
for {set round 0} {$round < 4} {incr round} {
  sta::with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set n 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pinname]} continue
    set pin [get_pins -quiet $pinname]
    if {$pin eq ""} { set pin [get_ports -quiet $pinname] }
    if {$pin eq ""} { puts "sizing_revert FAIL: unparsed violator $line"; exit 1 }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach p [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [get_full_name [get_cells -of_objects $p]]
        if {[info exists was($inst)]} {
          replace_cell [get_cells $inst] $was($inst)
          unset was($inst)
          incr n
        }
      }
    }
  }
  puts "sizing_revert round $round undone $n"
  if {$n == 0} break
}
sta::with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
set misses [regexp -all {\(VIOLATED\)} $report]
puts "sizing_revert electrical_misses $misses"
puts "sizing_revert setup_slow [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts "sizing_revert hold_worst [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
set db [ord::get_db]
set saved 0.0
array set pairs {}
set f [open $::env(OUT).swaps w]
foreach inst [lsort [array names was]] {
  set new [get_property [get_cells $inst] ref_name]
  puts $f "$inst $was($inst) $new"
  set a0 [expr {[[$db findMaster $was($inst)] getWidth] * [[$db findMaster $was($inst)] getHeight]}]
  set a1 [expr {[[$db findMaster $new] getWidth] * [[$db findMaster $new] getHeight]}]
  set saved [expr {$saved + ($a0 - $a1) / 1e6}]
  incr pairs($was($inst)>$new)
}
close $f
foreach p [lsort [array names pairs]] { puts "sizing_revert pair $p $pairs($p)" }
puts "sizing_revert kept [array size was] area_saved_um2 [format %.1f $saved]"
write_db $::env(OUT)
