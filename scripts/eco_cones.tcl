# Worst setup slack through the cones that the revision B ECOs change, at the slow corner in
# func, on the final database and its extracted parasitics.
# usage: FLOW_BUILD=... openroad -exit -no_init scripts/eco_cones.tcl
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

define_corners slow
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $build_dir/8_final.odb
read_spef -corner slow $build_dir/8_final_slow.spef
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

proc endpoints {patterns} {
  set found {}
  foreach pattern $patterns {
    if {[string match port:* $pattern]} {
      set objects [get_ports -quiet [string range $pattern 5 end]]
    } else {
      set objects [get_cells -quiet $pattern]
    }
    if {[llength $objects] == 0} {
      error "nothing matches $pattern"
    }
    lappend found {*}$objects
  }
  return $found
}

# CONES
# ECO a: task entry through the offset compare, the accept decision, the expected-offset
# update and the AW address. ECO b: marker pointer and the delineator's section registers to
# the ring result.
set cones {
  a "task entry to accept decision"
    {u_placer/entry_hi* u_placer/entry_lo*} {u_placer/ev_placed* u_placer/accept_status*}
  a "offset registers to accept decision"
    {u_placer/s8_offset* u_placer/s8_end_offset*} {u_placer/ev_placed* u_placer/accept_status*}
  a "end update queue to accept decision"
    {u_placer/eq_valid* u_placer/g_endq*task_q* u_placer/g_endq*value_q*} {u_placer/ev_placed* u_placer/accept_status*}
  a "task entry to expected-offset update"
    {u_placer/entry_hi* u_placer/entry_lo*} {u_placer/g_endq*value_q*}
  a "task entry to AW address"
    {u_placer/entry_hi* u_placer/entry_lo*} {u_placer/s9_host_low*}
  a "AW address to port"
    {u_placer/*} {port:axi_awaddr*}
  b "marker pointer to section registers"
    {u_marker_compactor/mc_ptr*} {u_delineator/section_left* u_delineator/dl_section*}
  b "into section registers"
    {*} {u_delineator/section_left* u_delineator/dl_section*}
  b "section registers onward"
    {u_delineator/section_left* u_delineator/dl_section*} {*}
  b "into ring result"
    {*} {u_ring/result*}
}

foreach {eco label from to} $cones {
  set paths [find_timing_paths -path_delay max -from [endpoints $from] -to [endpoints $to] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "eco_cone %s %-40s no path" $eco $label]
    continue
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  puts [format "eco_cone %s %-40s slack %7.3f ns  %s -> %s" $eco $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
