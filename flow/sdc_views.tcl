# MODE
# Each mode (func or shift) has a session of its own, so that the written constraints hold only
# that mode's clocks and case analysis.
source flow/setup.tcl
set mode $::env(MODE)
read_db $build_dir/8_final.odb
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
write_sdc -no_timestamp $build_dir/lemongrass_ddp_$mode.sdc
