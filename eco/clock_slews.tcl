# Register clock-pin slew of an ECO's routed database at the typical corner, where sign-off
# holds every register clock pin to 150 ps. The ECO's post-route rounds load the slow and fast
# corners only, so eco/postroute.tcl runs this script in a session of its own on the database
# (CLOCK_SLEW_ODB) and the extraction's typical file (CLOCK_SLEW_SPEF). Each register clock pin
# over CLOCK_SLEW_LIMIT (ns) goes to CLOCK_SLEW_REPORT as a Tcl list {over instance pin net
# slew}, and a last line {pins read over worst worst_pin} closes the report.
foreach name {CLOCK_SLEW_ODB CLOCK_SLEW_SPEF CLOCK_SLEW_LIMIT CLOCK_SLEW_REPORT} {
  if {![info exists ::env($name)]} {
    error "clock slews: $name is not set"
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(CLOCK_SLEW_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [llength [get_lib_cells -quiet [$master getName]]] == 0} {
    error "clock slews: no typical view of [$master getName]"
  }
}
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
read_spef $::env(CLOCK_SLEW_SPEF)

set limit $::env(CLOCK_SLEW_LIMIT)
set out [open $::env(CLOCK_SLEW_REPORT) w]
set read 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock slews: register clock pin [get_full_name $pin] has no net"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock slews: no slew at [get_full_name $pin]"
  }
  incr read
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    puts $out [list over [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] $slew]
    incr over
  }
}
if {$read == 0} {
  error "clock slews: no register clock pin found"
}
puts $out [list pins $read $over $worst $worst_pin]
close $out
puts [format "clock slews: %d register clock pins at typ, %d over %.3f ns, worst %.4f ns at %s" \
  $read $over $limit $worst $worst_pin]
