source flow/setup.tcl
source eco/common.tcl
set base $::env(ECO_BASE)
read_db $base
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
read_spef -corner slow [file rootname $base]_slow.spef
# As in the post-route stage, repair places no sg13g2_buf_1 on nets whose route is not known.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]
index_registers
source $build_dir/taps.tcl
source $build_dir/select.tcl

# ROUTING LAYERS
# As in the base's global route and post-route stages.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# CURSOR REGISTER NAMES
# The completing bit takes bit 49 of the cursor, so the dropped and open bits of the live
# cursor and its history move up by one, as in the revision's synthesis.
proc rename_register {from to} {
  set inst [register $from]
  set name [$inst getName]
  set tail [string range $name [string first \$ $name] end]
  $inst rename "[string map {\[ \\\[ \] \\\]} $to]$tail"
}

rename_register {u_placer/live[50]} {u_placer/live[51]}
rename_register {u_placer/base[49]} {u_placer/base[50]}
for {set i 0} {$i < 3} {incr i} {
  rename_register "u_placer/hist\[$i\]\[50\]" "u_placer/hist\[$i\]\[51\]"
  rename_register "u_placer/hist\[$i\]\[49\]" "u_placer/hist\[$i\]\[50\]"
}
index_registers

# BASE STATE
set base_cells [snapshot_cells]
set base_nets [snapshot_nets]
remove_fillers
global_route -start_incremental

# PORTS OF THE PLACER LOGIC
# Each register port takes a copy of the register output with room for its loads, in the
# polarity that the logic expects. The base's synthesis merged s9_conn and s10_conn with
# error_conn[0] and error_conn[1], which load the same values.
# A register whose copies are all at the fanout limit gives its least loaded copy, and repair
# splits that net.
proc port_tap {name loads} {
  if {![catch {register_tap $name $loads} net]} {
    return $net
  }
  set best NULL
  dict for {net_name entry} [buffer_tree [register_net $name Q]] {
    lassign $entry net parity
    if {!$parity && ($best eq "NULL" || [load_count $net] < [load_count $best])} {
      set best $net
    }
  }
  return $best
}

proc register_ports {ports used port registers} {
  for {set i 0} {$i < [llength $registers]} {incr i} {
    set bit [expr {[llength $registers] == 1 ? $port : "$port\[$i\]"}]
    if {![dict exists $used $bit]} {
      continue
    }
    set name [lindex $registers $i]
    if {[register_inverted $name]} {
      error "$name holds the inverse of its value"
    }
    dict set ports $bit [port_tap $name [dict get $used $bit]]
  }
  return $ports
}

proc slot_fields {field width} {
  set names {}
  for {set slot 0} {$slot < 8} {incr slot} {
    if {$slot == 0 && $field eq "task_q"} {
      set names [concat $names [register_bits u_placer/end_read_index $width]]
    } elseif {$slot == 0 && $field eq "value_q"} {
      set names [concat $names [register_bits u_placer/end_write_expected $width]]
    } else {
      set names [concat $names [register_bits "u_placer/g_endq\[$slot\].$field" $width]]
    }
  }
  return $names
}

set update [read_gate_netlist $build_dir/placer_update.v]
set used [used_ports $update]
set ports [dict create clk {} restore_clk {} rst_n {}]
set inst_data {}
for {set i 40} {$i <= 104} {incr i} {
  lappend inst_data "u_placer/inst_data\[$i\]"
}
set error_conn [concat [register_bits {u_placer/error_conn[0]} 6] [register_bits {u_placer/error_conn[1]} 6]]
set hist_conn [concat [register_bits {u_placer/hist_conn[0]} 6] [register_bits {u_placer/hist_conn[1]} 6] \
  [register_bits {u_placer/hist_conn[2]} 6]]
foreach {port registers} [list \
  s7_dsl [register_bits u_placer/s7_dsl 24] \
  s7_ttt [register_bits u_placer/s7_ttt 9] \
  s8_valid u_placer/s8_valid s8_hdone u_placer/s8_hdone s8_lookup u_placer/s8_lookup \
  s8_seq_gap u_placer/s8_seq_gap s8_ttt_reserved u_placer/s8_ttt_reserved s8_inst_hit u_placer/s8_inst_hit \
  s8_ttt [register_bits u_placer/s8_ttt 25] \
  s8_conn [register_bits u_placer/s8_conn 6] \
  s8_end_offset [register_bits u_placer/s8_end_offset 33] \
  s9_valid u_placer/s9_valid s9_accept u_placer/s9_accept s9_change u_placer/s9_change \
  s9_dropped u_placer/s9_dropped s9_restore_valid u_placer/s9_restore_valid \
  s9_task [register_bits u_placer/s9_task 9] \
  s9_conn [register_bits {u_placer/error_conn[0]} 6] \
  s10_valid u_placer/s10_valid \
  s10_conn [register_bits {u_placer/error_conn[1]} 6] \
  hd_valid u_digest_compactor/hd_valid hd_ok u_digest_compactor/hd_ok \
  error_conn_valid [register_bits u_placer/error_conn_valid 2] \
  error_conn $error_conn \
  entry_lo [register_bits u_placer/entry_lo 64] \
  entry_hi [register_bits u_placer/entry_hi 64] \
  entry_valid u_placer/entry_valid entry_ring u_placer/entry_ring \
  entry_index [register_bits u_placer/entry_index 9] \
  ti_valid_q u_placer/ti_valid_q ti_ready_was u_placer/ti_ready_was \
  dl_valid u_delineator/dl_valid dl_header_done u_delineator/dl_header_done \
  dl_opcode [register_bits u_delineator/dl_opcode 6] \
  eq_valid [register_bits u_placer/eq_valid 8] \
  eq_have_head {u_placer/eq_have[0]} eq_complete_head {u_placer/eq_complete[0]} \
  eq_no_write [register_bits u_placer/eq_no_write 8] \
  eq_read_sent_head {u_placer/eq_read_sent[0]} eq_written_head {u_placer/eq_written[0]} \
  eq_task [slot_fields task_q 9] \
  eq_conn [slot_fields conn_q 6] \
  eq_value [slot_fields value_q 32] \
  live_valid u_placer/live_valid \
  live_task [register_bits u_placer/end_push_task 9] \
  hist_valid [register_bits u_placer/hist_valid 3] \
  hist_conn $hist_conn \
  dl_cursor_completes {u_delineator/hdr_read[49]}] {
  set ports [register_ports $ports $used $port $registers]
}
set index 0
foreach register $inst_data {
  set bit "inst_data\[[expr {40 + $index}]\]"
  if {[dict exists $used $bit]} {
    dict set ports $bit [port_tap $register [dict get $used $bit]]
  }
  incr index
}
if {[dict exists $used init_idle]} {
  if {![register_inverted u_placer/init_busy]} {
    error "u_placer/init_busy no longer holds its inverse"
  }
  dict set ports init_idle [port_tap u_placer/init_busy [dict get $used init_idle]]
}
foreach {port net} $taps {
  dict set ports $port [$block findNet $net]
}

# The next state of every changed base register comes out on a net of its own.
set next_state {}
proc next_nets {next_state port registers} {
  for {set i 0} {$i < [llength $registers]} {incr i} {
    set bit [expr {[llength $registers] == 1 ? $port : "$port\[$i\]"}]
    dict set next_state $bit [list "u_placer/eco_a_[string map {\[ _ \] {}} $bit]" [lindex $registers $i]]
  }
  return $next_state
}
foreach {port registers} [list \
  accept_status_next [register_bits u_placer/accept_status 4] \
  ev_placed_next u_placer/ev_placed \
  s9_accept_next u_placer/s9_accept \
  eq_valid_next [register_bits u_placer/eq_valid 8] \
  eq_have_head_next {u_placer/eq_have[0]} \
  eq_complete_head_next {u_placer/eq_complete[0]} \
  eq_no_write_next [register_bits u_placer/eq_no_write 8] \
  eq_read_sent_head_next {u_placer/eq_read_sent[0]} \
  eq_written_head_next {u_placer/eq_written[0]} \
  head_new_next u_placer/head_new \
  eq_task_next [slot_fields task_q 9] \
  eq_conn_next [slot_fields conn_q 6] \
  eq_value_next [slot_fields value_q 32]] {
  set next_state [next_nets $next_state $port $registers]
}
set new_ports [dict create cursor_wb_completes u_placer/eco_a_cursor_wb_completes]
dict for {bit entry} $next_state {
  dict set new_ports $bit [lindex $entry 0]
}
for {set e 0} {$e < 8} {incr e} {
  dict set new_ports "slot_load\[$e\]" "u_placer/eco_a_slot_load_$e"
}

lassign [create_gate_netlist $update u_placer eco_a_ $ports $new_ports] \
  update_cells update_flops update_open update_ties

# Base registers take their next state from the new logic, the slot gates their enables.
set old_nets {}
dict for {bit entry} $next_state {
  lassign $entry net_name register
  set data [[register $register] findITerm D]
  lappend old_nets [$data getNet]
  $data disconnect
  $data connect [$block findNet $net_name]
}
for {set e 0} {$e < 8} {incr e} {
  set gate [[$block findInst "u_placer/g_endq\\\[$e\\\].u_slot_gate/u_gate"] findITerm GATE]
  lappend old_nets [$gate getNet]
  $gate disconnect
  $gate connect [$block findNet "u_placer/eco_a_slot_load_$e"]
}

# PORTS OF THE CURSOR QUEUE BIT
set queue [read_gate_netlist $build_dir/cursor_queue.v]
set used [used_ports $queue]
set wdata [[$block findInst u_delineator/u_hdr/u_sram] findITerm {A_DIN[49]}]
set ports [dict create {queue_clk[0]} {} {queue_clk[1]} {} \
  cursor_wb_completes [$block findNet u_placer/eco_a_cursor_wb_completes] wdata_base [$wdata getNet]]
set ports [register_ports $ports $used cursor_queue_head u_delineator/cursor_queue_head]
foreach {port net} $select_taps {
  dict set ports $port [$block findNet $net]
}
lassign [create_gate_netlist $queue u_delineator eco_a_ $ports {wdata u_delineator/eco_a_hdr_wdata_49}] \
  queue_cells queue_flops queue_open queue_ties
lappend old_nets [$wdata getNet]
$wdata disconnect
$wdata connect [$block findNet u_delineator/eco_a_hdr_wdata_49]

# REGISTER NAMES OF THE NEW FLOPS
foreach {from to} {
  u_placer/eq_have_rest u_placer/eq_have
  u_placer/live_completes {u_placer/base[49]}
  u_placer/restore_completes {u_placer/restore_cursor[49]}
  u_delineator/completes u_delineator/g_cursor_queue
} {
  foreach inst [concat $update_flops $queue_flops] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match "$from*" $name]} {
      continue
    }
    set register [lindex [split $name \$] 0]
    set tail [string range $name [string first \$ $name] end]
    if {$from eq "u_delineator/completes"} {
      regexp {\[(\d)\]$} $register -> entry
      set register "u_delineator/g_cursor_queue\[$entry\].value\[49\]"
    } elseif {$from eq "u_placer/eq_have_rest"} {
      set register [string map [list $from $to] $register]
    } else {
      set register $to
    }
    $inst rename "[string map {\[ \\\[ \] \\\]} $register]$tail"
  }
}
foreach inst $update_flops {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_placer/hist_completes\[(\d)\](.*)$} $name -> entry tail]} {
    $inst rename "[string map {\[ \\\[ \] \\\]} "u_placer/hist\[$entry\]\[49\]"]$tail"
  }
}

# DEAD BASE LOGIC
# Cells whose outputs no longer reach a load are freed, back from the nets that lost their
# loads above. Antenna diodes do not count as loads and go with their net.
proc live_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

proc free_dead_logic {nets} {
  set freed {}
  set pending $nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [live_loads $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead || [lsearch -exact $freed $inst] >= 0} {
      continue
    }
    lappend freed $inst
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial] || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      $iterm disconnect
      if {[$iterm isInputSignal]} {
        lappend pending $pin_net
      }
    }
  }
  return $freed
}

set freed [free_dead_logic $old_nets]

# Diodes left on nets without a driver or load go too.
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || ([driver_of $net] eq "NULL" && ![live_loads $net])} {
    lappend diodes $inst
  }
}

# FIRST PLACES AND TIES
set created [concat $update_cells $queue_cells]
spread_new_cells $created

# Flops without a reset share the tie of a base flop without one, the other ties go to the
# nearest tie cells.
set ties {}
foreach {iterm value} [concat $update_ties $queue_ties] {
  if {[[$iterm getMTerm] getName] eq "RESET_B" && $value == 1} {
    set unit [lindex [split [[$iterm getInst] getName] /] 0]
    set reference [expr {$unit eq "u_placer" ? {u_placer/s8_offset[0]} : {u_delineator/g_cursor_queue[0].value[0]}}]
    $iterm connect [register_net $reference RESET_B]
  } else {
    lappend ties $iterm $value
  }
}
attach_to_ties $ties

# FREED CELLS REUSED
# A new cell takes over a freed cell of its master where one lies within 20 um of its place,
# nearest pairs first. The freed cell keeps its place, so it counts neither as added nor moved.
proc reuse_freed {candidates pool_name limit} {
  upvar $pool_name pool
  set by_master [dict create]
  foreach inst $pool {
    dict lappend by_master [[$inst getMaster] getName] $inst
  }
  set pairs {}
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || ![dict exists $by_master $master]} {
      continue
    }
    set point [inst_center $inst]
    foreach old [dict get $by_master $master] {
      set d [distance $point [inst_center $old]]
      if {$d <= $limit} {
        lappend pairs [list $d $inst $old]
      }
    }
  }
  set taken [dict create]
  set reused {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair d inst old
    if {[dict exists $taken $inst] || [dict exists $taken $old]} {
      continue
    }
    dict set taken $inst 1
    dict set taken $old 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      $iterm disconnect
      [$old findITerm [[$iterm getMTerm] getName]] connect $net
    }
    odb::dbInst_destroy $inst
    lappend reused $old
  }
  set left {}
  foreach inst $pool {
    if {![dict exists $taken $inst]} {
      lappend left $inst
    }
  }
  set pool $left
  return $reused
}

set reuse_limit [expr {20 * [$block getDbUnitsPerMicron]}]
set pool $freed
set reused [reuse_freed $created pool $reuse_limit]

# The freed cells left over are removed before legalization, so that their sites are free.
set out [open $build_dir/reports/eco_reuse.txt w]
set counts [dict create]
foreach inst $freed {
  dict incr counts [[$inst getMaster] getName]
}
foreach inst $reused {
  dict incr counts "[[$inst getMaster] getName] reused"
}
foreach master [lsort [lsearch -all -inline -not [dict keys $counts] {* reused}]] {
  set count_reused [expr {[dict exists $counts "$master reused"] ? [dict get $counts "$master reused"] : 0}]
  puts $out [format "%-22s freed %4d  reused %4d" $master [dict get $counts $master] $count_reused]
}
close $out
puts "ECO a: [llength $freed] base cells freed, [llength $reused] of them reused, [llength $diodes] diodes on dead nets"
foreach inst [concat $pool $diodes] {
  odb::dbInst_destroy $inst
}

# PLACES OF THE NEW CELLS
# The global placer places the new cells that remain, with every base and reused cell fixed,
# from their first places beside their base pins. The freed sites are open to them by now.
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
global_placement -skip_initial_place -skip_io -density 0.75 -pad_left 1 -pad_right 1
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# CLOCKS, RESETS AND SCAN
attach_to_tree [dict get $update_open clk] [register_net u_placer/s8_offset\[0\] CLK] CLK
attach_to_tree [dict get $update_open restore_clk] [register_net u_placer/restore_cursor\[0\] CLK] CLK
attach_to_tree [dict get $update_open rst_n] [register_net u_placer/eq_valid\[0\] RESET_B] RESET_B
for {set e 0} {$e < 2} {incr e} {
  attach_to_tree [dict get $queue_open "queue_clk\[$e\]"] \
    [register_net "u_delineator/g_cursor_queue\[$e\].value\[0\]" CLK] CLK
}

set flops [concat $update_flops $queue_flops]
set scan_enable {}
foreach inst $flops {
  lappend scan_enable [$inst findITerm SCE]
}
attach_to_tree $scan_enable [register_net u_placer/s8_offset\[0\] SCE] SCE
stitch_scan $update_flops core_clk
stitch_scan $queue_flops core_clk

# LEGALIZATION AND REPAIR
# Base cells that keep their master are locked, so only new and resized cells move. The mapped
# logic comes without buffers, so repair_design buffers the new and changed nets where their
# fanout or wire needs it, while the other nets are held. Wires over 400 um are split too,
# because in run e03.1 a base buffer copy of end_write_expected[27] took 0.47 pF of new routed
# wire and 2.2 ns. Setup repair then only sizes cells up.
proc legalize_new {base_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize_new $base_cells
estimate_parasitics -placement
set touched [changed_nets $base_cells $base_nets]
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 400
foreach net $held {
  $net setDoNotTouch 0
}
repair_timing -setup -setup_margin 0.3 -sequence sizeup -max_passes 50

legalize_new $base_cells
check_placement -verbose

# ROUTING
# Every net with a new or changed pin loses its wires, so the router builds it again.
set changed [changed_nets $base_cells $base_nets]
set rerouted 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

# Rerouted nets can break the antenna rule again. The first pass tries layer jumpers alone,
# which add no cells, and later passes place diodes where those do not suffice.
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  remove_fillers
  repair_antennas sg13g2_antennanp {*}[expr {$pass == 0 ? "-jumper_only" : ""}]
  filler_placement $fill_cells
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/eco_antenna.txt

# RESULT
# Nets left without pins go only now, because the incremental global router crashed in
# updateDirtyRoutes (signal 11) when they were destroyed before its end.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
write_db $build_dir/7_postroute.odb
report_changes "ECO a" $base_cells $rerouted 300 1 $build_dir/reports/eco_changes.txt [llength $reused]
