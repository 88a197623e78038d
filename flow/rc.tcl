# WIRE PARASITICS
# Estimates use the platform's layer values, scaled per corner as sign-off scales its extracted
# capacitance (1.12 slow, 0.88 fast), with sign-off's cut resistances, which are ten times the
# platform's. Without this, repairs read the slow corner about 12% light on every wire.
source $platform_dir/setRC.tcl
set rc_source [open $platform_dir/setRC.tcl]
set rc_lines [split [read $rc_source] "\n"]
close $rc_source
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -corner $corner -via $via -resistance [expr {$ohms * 1e-3}]
  }
}
