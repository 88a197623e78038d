# Insertion and spread of each clock tree at one corner in both modes, on the final database and
# its extracted parasitics: one corner a session, as sign-off times them.
# usage: CORNER=slow|typ|fast FLOW_BUILD=... openroad -exit -no_init scripts/clock_figures.tcl
set corner $::env(CORNER)
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set suffix [dict get {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}} $corner]

define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_${corner}_[lindex $suffix 0].lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -corner $corner $sram_dir/lib/${master}_${corner}_[lindex $suffix 1].lib
}
read_db $build_dir/8_final.odb
set spef $build_dir/8_final_$corner.spef
if {![file exists $spef]} {
  error "no parasitics for $corner: $spef"
}
read_spef -corner $corner $spef

set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc flow/sdc/$mode.sdc
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict size $arrivals] == 0} {
    error "no clock arrivals in $mode at $corner"
  }
  foreach clock [lsort [dict keys $arrivals]] {
    set times {}
    dict for {pin corners} [dict get $arrivals $clock] {
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock_figures %-9s %-5s %-5s %6d sinks  min %.3f  mean %.3f  max %.3f  spread %.3f ns" \
      $clock $mode $corner [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}
