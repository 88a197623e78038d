# Sizing-recovery trial on the base's sign-off extraction (make sizing-trial). It changes no
# flow stage and writes no database that the flow reads.
#
# Logic cells and registers step down one drive size of the same function when every pin of the
# cell keeps at least GUARD ns of setup slack at slow, the cells with most slack first. A step is
# undone at once when the cell's pins fall under KEEP ns or the block's worst setup slack falls
# below its value before the trial; scripts/sizing_revert.tcl then undoes those that miss slew or
# capacitance. Clock-network cells, clock gates, delay cells, fill, taps and diodes are left
# alone. replace_cell keeps each net's extracted parasitics. The swapped cells are not routed
# again, so sign-off cannot judge the result: scripts/sizing_revert.tcl times it afresh.
#
# Inputs: ODB (the base's 8_final.odb), SPEF_DIR (sign-off's parasitics folder), GUARD, KEEP,
# OUT (the trial database; OUT.swaps lists "instance old_master new_master").
source flow/setup.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set wns0 [sta::worst_slack_cmd max]
set guard $::env(GUARD)
set keep $::env(KEEP)
set db [ord::get_db]

proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set s [get_property $pin slack_max]
    if {$s ne "" && $s ne "INF" && $s < $worst} { set worst $s }
  }
  return $worst
}

set cands {}
foreach inst [[ord::get_db_block] getInsts] {
  set m [[$inst getMaster] getName]
  if {[regexp {fill|tap|antenna|decap|dly|lgcp} $m]} continue
  if {![regexp {^(sg13g2_[a-z0-9]+)_(2|4|8|16)$} $m -> base drive]} continue
  set lower ${base}_[dict get {2 1 4 2 8 4 16 8} $drive]
  if {[$db findMaster $lower] eq "NULL"} continue
  set name [$inst getName]
  set clock 0
  foreach it [$inst getITerms] {
    set n [$it getNet]
    if {$n ne "NULL" && [$n getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock || [string match *clkbuf* $name] || [string match clkload* $name]} continue
  set s [cell_slack $name]
  if {$s >= 1e8 || $s < $guard} continue
  lappend cands [list $s $name $m $lower]
}
puts "sizing_trial candidates [llength $cands]"
if {[llength $cands] == 0} { puts "sizing_trial FAIL: no candidate"; exit 1 }

set kept {}
set undone 0
foreach c [lsort -real -decreasing -index 0 $cands] {
  lassign $c s name m lower
  replace_cell [get_cells $name] $lower
  if {[cell_slack $name] < $keep || [sta::worst_slack_cmd max] < $wns0} {
    replace_cell [get_cells $name] $m
    incr undone
  } else {
    lappend kept [list $name $m $lower]
  }
}
puts "sizing_trial kept [llength $kept] undone $undone"
set f [open $::env(OUT).swaps w]
foreach e $kept { puts $f [join $e " "] }
close $f
write_db $::env(OUT)
