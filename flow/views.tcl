# CORNER
# Each corner (slow, typ or fast) has a session of its own, because with several loaded the
# fast view takes the slow corner's clock-to-output.
set corner $::env(CORNER)
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set suffix [dict get {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}} $corner]

# LIBRARIES
read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_[lindex $suffix 0].lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_${corner}_[lindex $suffix 1].lib
}

# DESIGN
read_db $build_dir/8_final.odb
set ::clock_tree_built 1

# CONSTRAINTS WITHOUT A CLOCK DRIVER
# write_timing_model counts the driving cell of a clock port into every arc, and the top times
# its own driver into the block's clock pin as well. OpenSTA keeps a driving cell through a later
# set_drive or set_input_transition, so the model reads a run-time copy of the SDC whose driving
# cell skips the clock ports. Sign-off reads the SDC as it stands.
set channel [open flow/sdc/common.sdc]
set common [read $channel]
close $channel
if {[regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $common {\1[all_inputs -no_clocks]} common] != 1} {
  error "views: flow/sdc/common.sdc must set the driving cell on \[all_inputs\] in exactly one line"
}
set common_copy $build_dir/views_common_$corner.sdc
set channel [open $common_copy w]
puts -nonewline $channel $common
close $channel

set channel [open flow/sdc/func.sdc]
set func [read $channel]
close $channel
if {[regsub -all -line {^source flow/sdc/common\.sdc$} $func "source $common_copy" func] != 1} {
  error "views: flow/sdc/func.sdc must source flow/sdc/common.sdc in exactly one line"
}
set func_copy $build_dir/views_func_$corner.sdc
set channel [open $func_copy w]
puts -nonewline $channel $func
close $channel

read_sdc $func_copy
read_spef $build_dir/8_final_$corner.spef

# TIMING MODEL
# The model carries the tree's latency in its arcs, so no source latency is added on top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lemongrass_ddp_$corner -cell_name lemongrass_ddp $build_dir/lemongrass_ddp_$corner.lib
report_wns -max
report_wns -min
