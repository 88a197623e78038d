# Power of a database by OpenROAD's report_power at typ on the base's sign-off extraction, with the
# workload's per-pin activity that the base's sign-off wrote (make sizing-trial). It estimates a
# trial against the base on the same wires; it is not a sign-off figure.
#
# Inputs: ODB, SIGNOFF_DIR (the base's sign-off folder).
set so [file normalize $::env(SIGNOFF_DIR)]
foreach lib [concat [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
    [lsort [glob $so/power/macro*.lib]]] {
  read_liberty $lib
}
read_db $::env(ODB)
set spef $so/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
cd $so/power
source ports.sdc
source $so/activity/activity.tcl
sta::with_output_to_variable report { report_power -digits 5 }
puts $report
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total]} { puts "power_trial FAIL: no total"; exit 1 }
puts "power_trial total_mw [format %.3f [expr {$total * 1000}]]"
