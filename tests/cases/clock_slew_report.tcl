# Reads a well-formed report of eco/clock_slews.tcl with read_clock_slews (eco/common.tcl), and
# five reports that it must refuse: a line that is not understood, a slew that is not a number,
# no closing line, a count that differs from the pins listed, and no pin read. Written by hand
# for this test; run by make check-clock-slew-report.
source eco/common.tcl
set folder $::env(CHECKS)
file mkdir $folder
proc write_report {file lines} {
  set out [open $file w]
  foreach line $lines {
    puts $out $line
  }
  close $out
}
set over1 [list over {u_a/flop\[1\]$_DFF_P_} CLK {clknet_leaf_7_u_a\/clk} 0.1512]
set over2 [list over {u_a/flop\[2\]$_DFF_P_} CLK {clknet_leaf_7_u_a\/clk} 0.1478]
write_report $folder/good.txt [list $over1 $over2 [list pins 11455 2 0.1512 {u_a/flop\[1\]$_DFF_P_/CLK}]]
set report [read_clock_slews $folder/good.txt]
if {[dict get $report misses] != 2 || [dict get $report pins] != 11455
    || [llength [dict get [dict get $report over] {clknet_leaf_7_u_a\/clk}]] != 2} {
  error "clock slew report: the good report read as $report"
}
set bad [dict create \
  unparsed [list $over1 "over {u_a" [list pins 11455 1 0.1512 x]] \
  slew [list [list over u_b CLK n 0.15ns] [list pins 10 1 0.15 x]] \
  unclosed [list $over1 $over2] \
  count [list $over1 [list pins 11455 2 0.1512 x]] \
  empty [list [list pins 0 0 0.0 {}]]]
dict for {name lines} $bad {
  write_report $folder/$name.txt $lines
  if {![catch {read_clock_slews $folder/$name.txt} message]} {
    error "clock slew report: the bad report $name.txt was read"
  }
  puts "clock slew report: $name.txt refused ($message)"
}
puts "clock slew report: 1 good report read, [dict size $bad] bad reports refused"
