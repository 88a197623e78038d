source flow/setup.tcl
source eco/common.tcl
set base $::env(ECO_BASE)
read_db $base
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
read_spef -corner slow [file rootname $base]_slow.spef
read_spef -corner fast [file rootname $base]_fast.spef
# As in the post-route stage, repair places no sg13g2_buf_1 on nets whose route is not known.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
index_registers
source $build_dir/taps.tcl
set match_bits [string range [dict get $parameters MATCH_INVERTED] 3 end]
source $build_dir/select.tcl

# ROUTING LAYERS
# As in the base's global route and post-route stages.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# BASE STATE
set base_cells [snapshot_cells]
set base_nets [snapshot_nets]
remove_fillers
global_route -start_incremental

# NETS OF THE BASE
# A register's new loads take a copy of its output with room for them. A register whose
# copies are all at the fanout limit gives its least loaded copy, and repair splits that net.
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

proc tree_nets {net} {
  set nets [dict create]
  dict for {name entry} [buffer_tree $net] {
    dict set nets $name [lindex $entry 1]
  }
  return $nets
}

# Input pins of the logic that computes a register's next state, back from its D pin to a
# depth, through cells whose outputs load nothing else.
proc exclusive_cone {inst depth} {
  set pins {}
  set cells [dict create [$inst getName] 1]
  set pending [list [$inst findITerm D] 0]
  while {[llength $pending]} {
    set pending [lassign $pending iterm level]
    lappend pins $iterm
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$level >= $depth || $driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isSequential] || [$master isBlock] || [is_buffer $cell]} {
      continue
    }
    set own 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $cells [[$load getInst] getName]]} {
        set own 0
      }
    }
    if {!$own} {
      continue
    }
    dict set cells [$cell getName] 1
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending $input [expr {$level + 1}]
      }
    }
  }
  return $pins
}

# The pins of a cone that sit on a tree of a base net, as two lists: those that read the
# tree's value and those that read its inverse. The tree's root holds the value inverted where
# polarity is set.
proc cone_pins {cone tree polarity} {
  set direct {}
  set inverse {}
  foreach iterm $cone {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $tree [$net getName]]} {
      continue
    }
    if {[dict get $tree [$net getName]] ^ $polarity} {
      lappend inverse $iterm
    } else {
      lappend direct $iterm
    }
  }
  return [list $direct $inverse]
}

# Moves pins to another net. A buffer of the old tree whose loads all move goes with them, so
# the old buffering serves the new net where it reached only the moved pins.
proc move_pins {pins target old_nets_name} {
  upvar $old_nets_name old_nets
  set moving [dict create]
  foreach iterm $pins {
    dict set moving $iterm 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach iterm [dict keys $moving] {
      set net [$iterm getNet]
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set all 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $moving $load]} {
          set all 0
          break
        }
      }
      if {!$all} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          dict unset moving $load
        }
      }
      dict set moving [[$driver getInst] findITerm A] 1
      set changed 1
      break
    }
  }
  foreach iterm [dict keys $moving] {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $target
  }
  return [llength $pins]
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

proc d_net {name} {
  if {[register_inverted $name]} {
    error "$name holds the inverse of its value"
  }
  return [register_net $name D]
}

# The nets that lose loads here are searched for dead logic later.
set old_nets {}

# FREED FLOPS
# s10_end_ok has no load left in revision B and stands in for a new flop.
set freed_flops [list [register u_placer/s10_end_ok]]

# NEXT STATE OF THE LIVE CURSOR AND OF S10_END
# Taken before any edit, from the D pins, which the new logic reads as nets.
set ahead_task {}
for {set i 0} {$i < 9} {incr i} {
  lappend ahead_task [d_net "u_placer/end_push_task\[$i\]"]
}
set ahead_open [d_net {u_placer/live[50]}]
set ahead_dropped [d_net {u_placer/base[49]}]
set pdu_end [d_net u_placer/s10_end]
set pdu_end_ddigest_ok [d_net u_placer/s10_end_ok]
index_registers

# HISTORY MATCHES IN CYCLE 8
# The three matches compare with s8_conn instead of s9_conn (error_conn[0]), and the
# registered pick takes their place at the loads, so the base's priority select stays.
set match_roots {}
set all_roots {}
foreach roots $hist_matches {
  lappend match_roots [$block findNet [lindex [dict keys $roots] 0]]
  dict for {name polarity} $roots {
    lappend all_roots [$block findNet $name]
  }
}
set s9_conn_trees {}
for {set k 0} {$k < 6} {incr k} {
  lappend s9_conn_trees [tree_nets [register_net "u_placer/error_conn\[0\]\[$k\]" Q]]
}
set cone_cells [dict create]
set pending $all_roots
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set cell [$driver getInst]
  if {[[$cell getMaster] isSequential] || [dict exists $cone_cells [$cell getName]]} {
    continue
  }
  if {[is_buffer $cell]} {
    set root [lindex [tree_root $net] 0]
    set root_driver [driver_of $root]
    if {$root_driver ne "NULL" && [[[$root_driver getInst] getMaster] isSequential]} {
      continue
    }
  }
  dict set cone_cells [$cell getName] $cell
  foreach input [$cell getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend pending [$input getNet]
    }
  }
}
set rewired 0
dict for {name cell} $cone_cells {
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [lsearch -exact $all_roots [$output getNet]] >= 0} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $cone_cells [[$load getInst] getName]]} {
        error "the history match logic also drives [[$load getInst] getName]"
      }
    }
  }
  foreach input [$cell getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    for {set k 0} {$k < 6} {incr k} {
      if {[dict exists [lindex $s9_conn_trees $k] [[$input getNet] getName]]} {
        if {[dict get [lindex $s9_conn_trees $k] [[$input getNet] getName]]} {
          error "the history match takes an inverted copy of s9_conn"
        }
        lappend old_nets [$input getNet]
        $input disconnect
        $input connect [port_tap "u_placer/s8_conn\[$k\]" 1]
        incr rewired
      }
    }
  }
}
puts "history: [dict size $cone_cells] cells compare with s8_conn, $rewired pins moved"

# PORTS OF THE PLACER LOGIC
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
for {set i 40} {$i <= 95} {incr i} {
  lappend inst_data "u_placer/inst_data\[$i\]"
}
set error_conn [concat [register_bits {u_placer/error_conn[0]} 6] [register_bits {u_placer/error_conn[1]} 6]]
foreach {port registers} [list \
  s7_ttt [register_bits u_placer/s7_ttt 9] \
  s7_dsl [register_bits u_placer/s7_dsl 24] s7_inst_hit u_placer/s7_inst_hit \
  s8_valid u_placer/s8_valid s8_hdone u_placer/s8_hdone s8_lookup u_placer/s8_lookup \
  s8_seq_gap u_placer/s8_seq_gap s8_ttt_reserved u_placer/s8_ttt_reserved s8_inst_hit u_placer/s8_inst_hit \
  s8_ttt [register_bits u_placer/s8_ttt 25] \
  s8_conn [register_bits u_placer/s8_conn 6] \
  s8_end_offset [register_bits u_placer/s8_end_offset 33] \
  s9_valid u_placer/s9_valid s9_accept u_placer/s9_accept s9_change u_placer/s9_change \
  s9_restore_valid u_placer/s9_restore_valid s10_valid u_placer/s10_valid \
  hd_valid u_digest_compactor/hd_valid hd_ok u_digest_compactor/hd_ok \
  error_conn_valid [register_bits u_placer/error_conn_valid 2] \
  error_conn $error_conn \
  entry_lo [register_bits u_placer/entry_lo 64] \
  entry_hi [register_bits u_placer/entry_hi 64] \
  eq_valid [register_bits u_placer/eq_valid 8] \
  eq_have_head {u_placer/eq_have[0]} eq_complete_head {u_placer/eq_complete[0]} \
  eq_no_write [register_bits u_placer/eq_no_write 8] \
  eq_task [slot_fields task_q 9] \
  eq_conn_head [register_bits {u_placer/g_endq[0].conn_q} 6] \
  eq_value [slot_fields value_q 32] \
  live_valid u_placer/live_valid \
  dl_cursor_completes {u_delineator/hdr_read[49]}] {
  set ports [register_ports $ports $used $port $registers]
}
set index 40
foreach register $inst_data {
  set bit "inst_data\[$index\]"
  if {[dict exists $used $bit]} {
    dict set ports $bit [port_tap $register [dict get $used $bit]]
  }
  incr index
}
foreach {port net} $taps {
  dict set ports $port [$block findNet $net]
}
dict set ports ahead_open $ahead_open
dict set ports pdu_end $pdu_end
dict set ports pdu_end_ddigest_ok $pdu_end_ddigest_ok
for {set i 0} {$i < 3} {incr i} {
  dict set ports "hist_match\[$i\]" [lindex $match_roots $i]
}

# Outputs that replace the next state of base registers, and nets that take over base nets.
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
  eq_have_head_next {u_placer/eq_have[0]} \
  eq_complete_head_next {u_placer/eq_complete[0]} \
  head_value_next [register_bits u_placer/end_write_expected 32]] {
  set next_state [next_nets $next_state $port $registers]
}
set new_ports [dict create push u_placer/eco_a_push cursor_wb_completes u_placer/eco_a_cursor_wb_completes]
dict for {bit entry} $next_state {
  dict set new_ports $bit [lindex $entry 0]
}
for {set i 0} {$i < 3} {incr i} {
  dict set new_ports "hist_select\[$i\]" "u_placer/eco_a_hist_select_$i"
}
for {set i 0} {$i < 32} {incr i} {
  dict set new_ports "count\[$i\]" "u_placer/eco_a_count_$i"
}

# s9_count takes flops with an inverted output too, because the slot logic may read the end
# address inverted.
lassign [create_gate_netlist $update u_placer eco_a_ $ports $new_ports {s9_count* sg13g2_sdfrbp_1}] \
  update_cells update_flops update_open update_ties
set count_inverted [dict create]
foreach inst $update_flops {
  if {[regexp {s9_count\\\[(\d+)\\\]} [$inst getName] -> bit]} {
    set net [odb::dbNet_create $block "u_placer/eco_a_count_inverted_$bit"]
    [$inst findITerm Q_N] connect $net
    dict set count_inverted $bit $net
  }
}
if {[dict size $count_inverted] != 32} {
  error "[dict size $count_inverted] of the 32 count flops found"
}

dict for {bit entry} $next_state {
  lassign $entry net_name register
  set data [[register $register] findITerm D]
  lappend old_nets [$data getNet]
  $data disconnect
  $data connect [$block findNet $net_name]
}

# The history matches' loads take the registered pick, through an inverter where they read
# a match inverted.
set new_cells [dict create]
foreach inst $update_cells {
  dict set new_cells [$inst getName] 1
}
set moved 0
for {set i 0} {$i < 3} {incr i} {
  set select [$block findNet "u_placer/eco_a_hist_select_$i"]
  dict for {name polarity} [lindex $hist_matches $i] {
    set root [$block findNet $name]
    set target $select
    if {$polarity} {
      set target [odb::dbNet_create $block "u_placer/eco_a_hist_select_inverse_$i"]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] "u_placer/eco_a_hist_inverter_$i"]
      [$inverter findITerm A] connect $select
      [$inverter findITerm Y] connect $target
      lappend update_cells $inverter
    }
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $new_cells [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $target
        incr moved
      }
    }
  }
}
puts "history: $moved loads of the matches take s9_hist_pick"

# END PUSH
# Every load of the base's end push takes the new push: the slot selects, the slot clock
# gates, the queue flags and head_new. Loads of an inverted copy take the push through an
# inverter of its own.
lassign $end_push_tap name polarity
set push [$block findNet u_placer/eco_a_push]
set push_inverse ""
set moved 0
dict for {tree_name parity} [tree_nets [$block findNet $name]] {
  set net [$block findNet $tree_name]
  lappend old_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]]} {
      continue
    }
    if {$parity ^ $polarity} {
      if {$push_inverse eq ""} {
        set push_inverse [odb::dbNet_create $block u_placer/eco_a_push_inverse]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] u_placer/eco_a_push_inverter]
        [$inverter findITerm A] connect $push
        [$inverter findITerm Y] connect $push_inverse
        lappend update_cells $inverter
      }
      set target $push_inverse
    } else {
      set target $push
    }
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
}
puts "push: $moved loads of the base's end push take the new push"

# SLOTS
# A push writes the task of the cursor that the word finds in cycle 10, s9_conn and s9_count.
# The no-write flag of a push becomes that cursor's dropped bit.
# The base reads that flag in both polarities, so one inverter gives the inverse.
lassign $push_no_write_tap name polarity
set no_write_tree [tree_nets [$block findNet $name]]
set dropped_inverse [odb::dbNet_create $block u_placer/eco_a_dropped_inverse]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] u_placer/eco_a_dropped_inverter]
[$inverter findITerm A] connect $ahead_dropped
[$inverter findITerm Y] connect $dropped_inverse
lappend update_cells $inverter
set direct {}
set inverse {}
for {set i 0} {$i < 8} {incr i} {
  lassign [cone_pins [exclusive_cone [register "u_placer/eq_no_write\[$i\]"] 3] $no_write_tree $polarity] pins inverted_pins
  lappend direct {*}$pins
  lappend inverse {*}$inverted_pins
}
set moved [move_pins $direct $ahead_dropped old_nets]
incr moved [move_pins $inverse $dropped_inverse old_nets]
if {![load_count $dropped_inverse]} {
  [$inverter findITerm A] disconnect
  [$inverter findITerm Y] disconnect
  set update_cells [lrange $update_cells 0 end-1]
  odb::dbInst_destroy $inverter
}
puts "slots: $moved no-write pins take the cursor's dropped bit"

set task_trees {}
for {set b 0} {$b < 9} {incr b} {
  lappend task_trees [tree_nets [register_net "u_placer/end_push_task\[$b\]" Q]]
}
set conn_trees {}
for {set b 0} {$b < 6} {incr b} {
  lappend conn_trees [tree_nets [register_net "u_placer/error_conn\[1\]\[$b\]" Q]]
}
set moved_task 0
set moved_conn 0
set task_names [slot_fields task_q 9]
set conn_names [slot_fields conn_q 6]
for {set b 0} {$b < 9} {incr b} {
  set pins {}
  for {set slot 0} {$slot < 8} {incr slot} {
    lassign [cone_pins [exclusive_cone [register [lindex $task_names [expr {9 * $slot + $b}]]] 3] [lindex $task_trees $b] 0] direct inverse
    if {[llength $inverse]} {
      error "slot $slot reads task bit $b inverted"
    }
    lappend pins {*}$direct
  }
  incr moved_task [move_pins $pins [lindex $ahead_task $b] old_nets]
}
for {set b 0} {$b < 6} {incr b} {
  set pins {}
  for {set slot 0} {$slot < 8} {incr slot} {
    lassign [cone_pins [exclusive_cone [register [lindex $conn_names [expr {6 * $slot + $b}]]] 3] [lindex $conn_trees $b] 0] direct inverse
    if {[llength $inverse]} {
      error "slot $slot reads connection bit $b inverted"
    }
    lappend pins {*}$direct
  }
  incr moved_conn [move_pins $pins [port_tap "u_placer/error_conn\[0\]\[$b\]" 8] old_nets]
}
puts "slots: $moved_task task pins take the cursor's next task, $moved_conn connection pins take s9_conn"
if {$moved_task < 72 || $moved_conn < 48} {
  error "some slot bits keep the cycle 10 task or connection"
}

# The end address of slots 1 to 7 is the one input that their cones share apart from
# registers. Its polarity is read with s10_valid low, where it follows the live address.
set value_names [slot_fields value_q 32]
set s10_valid_pin [get_pins [[register u_placer/s10_valid] getName]/Q]
set_case_analysis [expr {[register_inverted u_placer/s10_valid] ? 1 : 0}] $s10_valid_pin
set moved_value 0
for {set b 0} {$b < 32} {incr b} {
  set common {}
  for {set slot 1} {$slot < 8} {incr slot} {
    set roots [dict create]
    foreach iterm [exclusive_cone [register [lindex $value_names [expr {32 * $slot + $b}]]] 3] {
      set root [lindex [tree_root [$iterm getNet]] 0]
      set driver [driver_of $root]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
        dict set roots [$root getName] $root
      }
    }
    set common [expr {$slot == 1 ? [dict keys $roots] : [lmap name $common {expr {[dict exists $roots $name] ? $name : [continue]}}]}]
  }
  if {[llength $common] != 1} {
    error "slot bit $b has [llength $common] end address inputs"
  }
  set address [$block findNet [lindex $common 0]]
  set address_pin [get_pins [[[driver_of $address] getInst] getName]/[[[driver_of $address] getMTerm] getName]]
  set live_pin [get_pins [[register "u_placer/base\[$b\]"] getName]/Q]
  set values {}
  foreach value {0 1} {
    set_case_analysis $value $live_pin
    lappend values [sta::pin_sim_logic_value $address_pin]
    unset_case_analysis $live_pin
  }
  set targets [list [$block findNet "u_placer/eco_a_count_$b"] [dict get $count_inverted $b]]
  if {$values eq {1 0}} {
    set targets [lreverse $targets]
  } elseif {$values ne {0 1}} {
    error "the end address input of slot bit $b does not follow the live address ($values)"
  }
  set pins [list {} {}]
  for {set slot 1} {$slot < 8} {incr slot} {
    foreach iterm [exclusive_cone [register [lindex $value_names [expr {32 * $slot + $b}]]] 3] {
      lassign [tree_root [$iterm getNet]] root parity
      if {$root eq $address} {
        lset pins $parity [concat [lindex $pins $parity] [list $iterm]]
      }
    }
  }
  foreach group $pins target $targets {
    incr moved_value [move_pins $group $target old_nets]
  }
}
unset_case_analysis $s10_valid_pin
puts "slots: $moved_value end address pins take s9_count"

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
# As in the revision's synthesis: the completing bit is bit 51 of the live cursor (base) and
# of its history, and bit 49 of the restored cursor and of the delineator's queue entries.
foreach inst [concat $update_flops $queue_flops] {
  set name [string map {\\ {}} [$inst getName]]
  set register [lindex [split $name \$] 0]
  set tail [string range $name [string first \$ $name] end]
  if {[regexp {^u_placer/eq_have_rest\[(\d)\]$} $register -> entry]} {
    set register "u_placer/eq_have\[$entry\]"
  } elseif {$register eq "u_placer/live_completes"} {
    set register {u_placer/base[51]}
  } elseif {[regexp {^u_placer/hist_completes\[(\d)\]$} $register -> entry]} {
    set register "u_placer/hist\[$entry\]\[51\]"
  } elseif {$register eq "u_placer/restore_completes"} {
    set register {u_placer/restore_cursor[49]}
  } elseif {[regexp {^u_delineator/completes\[(\d)\]$} $register -> entry]} {
    set register "u_delineator/g_cursor_queue\[$entry\].value\[49\]"
  }
  $inst rename "[string map {\[ \\\[ \] \\\]} $register]$tail"
}

# DEAD BASE LOGIC
# Cells whose outputs no longer reach a load are freed, back from the nets that lost loads
# above. Antenna diodes do not count as loads and go with their net.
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
  set seen [dict create]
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
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE" || [dict exists $seen [$inst getName]]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    dict set seen [$inst getName] 1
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

# The freed flops lose their data input and keep their clock, scan link and place.
foreach inst $freed_flops {
  set iterm [$inst findITerm D]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}
set freed [free_dead_logic [lsort -unique $old_nets]]
# A freed flop may drive its scan link through buffers and hold delay cells, and nothing else.
foreach inst $freed_flops {
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        error "freed flop [$inst getName] still drives [[$iterm getInst] getName]"
      }
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    }
  }
}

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
puts "ECO a: [llength $freed] base cells and [llength $freed_flops] flops freed, [llength $diodes] diodes on dead nets"
foreach inst $diodes {
  odb::dbInst_destroy $inst
}

# TIES
# Flops without a reset share the tie of a base flop without one, the other ties go to the
# nearest tie cells.
set created [concat $update_cells $queue_cells]
spread_new_cells $created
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

# Clock and reset of each new flop, by name, since the flops that a freed flop stands in for
# are removed.
set flop_clock [dict create]
set flop_reset [dict create]
foreach {port open} [list clk [dict get $update_open clk] restore_clk [dict get $update_open restore_clk] \
    queue_clk_0 [dict get $queue_open {queue_clk[0]}] queue_clk_1 [dict get $queue_open {queue_clk[1]}]] {
  foreach iterm $open {
    dict set flop_clock [[$iterm getInst] getName] $port
  }
}
foreach iterm [dict get $update_open rst_n] {
  dict set flop_reset [[$iterm getInst] getName] 1
}

# PLACES OF THE NEW CELLS
# The global placer places the new logic first, with every base cell fixed and the freed
# cells still in place, so the new cells land beside the base pins that they connect to.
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

# FREED CELLS REUSED
# The new logic then moves onto the freed cells, which keep their places and so count neither
# as added nor moved. In rounds of a growing radius, each new cell that has no stand-in yet
# aims at the centre of the pins that it connects to, where new cells count at their stand-in
# or their last aim, and takes the nearest free freed cell of its master within the radius,
# nearest pairs first. A cell that finds one pulls its neighbours after it, so the new cone
# gathers on the freed cells instead of spreading over the base's pins. The radius ends at
# ECO_REUSE_RADIUS, since a far stand-in lengthens the wires of its cone. The default is 20 um:
# no radius brings the added cells within the limit (run t04: 625 cells at 200 um, 1,161 at
# 20 um), and at 20 um the count path comes nearest to timing (-0.39 ns against -2.79 ns on the
# placement estimate), so the radius is set for timing.
# A freed flop keeps its clock leaf and scan link, so it stands in only for a new flop on the
# core clock, at any distance.
proc aim_point {inst places} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [load_count $net] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $places $other_inst]} {
        lassign [dict get $places $other_inst] ox oy
      } else {
        lassign [inst_center $other_inst] ox oy
      }
      incr x $ox
      incr y $oy
      incr count
    }
  }
  if {!$count} {
    return [inst_center $inst]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc reuse_pairs {candidates pool limit {aims {}}} {
  set by_master [dict create]
  foreach inst $pool {
    dict lappend by_master [[$inst getMaster] getName] $inst
  }
  set pairs {}
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    if {![dict exists $by_master $master]} {
      continue
    }
    set point [expr {[dict exists $aims $inst] ? [dict get $aims $inst] : [inst_center $inst]}]
    foreach old [dict get $by_master $master] {
      set d [distance $point [inst_center $old]]
      if {$d <= $limit} {
        lappend pairs [list $d $inst $old]
      }
    }
  }
  set taken [dict create]
  set chosen {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair d inst old
    if {[dict exists $taken $inst] || [dict exists $taken $old]} {
      continue
    }
    dict set taken $inst 1
    dict set taken $old 1
    lappend chosen [list $inst $old $d]
  }
  return $chosen
}

set logic {}
set core_flops {}
foreach inst $created {
  if {![[$inst getMaster] isSequential]} {
    lappend logic $inst
  } elseif {[dict get $flop_clock [$inst getName]] eq "clk"} {
    lappend core_flops $inst
  }
}
set limit 20
if {[info exists ::env(ECO_REUSE_RADIUS)]} {
  set limit $::env(ECO_REUSE_RADIUS)
}
# CHANNEL OF THE TASK SRAMS
# The channel between the two task SRAMs holds the task entry registers, and its west end is
# full. New cells placed there on t13 gave nets that the incremental global router took round
# u_task_hi, up to 925 um outside their pins' box, and a 4 ns stage (run e08). No new cell aims
# inside the channel and no freed cell inside it stands in: an aim in the channel moves 10 um
# west of the SRAMs' west edge, and so does a new flop that the global placer put there.
set hi [[$block findInst u_placer/u_task_hi/u_sram] getBBox]
set lo [[$block findInst u_placer/u_task_lo/u_sram] getBBox]
set channel [list [expr {max([$hi xMin], [$lo xMin])}] [expr {min([$hi yMax], [$lo yMax])}] \
  [expr {max([$hi xMax], [$lo xMax])}] [expr {max([$hi yMin], [$lo yMin])}]]
puts "channel: [lmap v $channel {expr {$v / $units}}] um"
proc in_channel {point} {
  global channel
  lassign $point x y
  lassign $channel x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
proc clamp_aim {point} {
  global channel units
  if {![in_channel $point]} {
    return $point
  }
  return [list [expr {[lindex $channel 0] - 10 * $units}] [lindex $point 1]]
}
set out [open $build_dir/reports/eco_reuse.txt w]
set places [dict create]
foreach inst $created {
  dict set places $inst [inst_center $inst]
}
set pairs {}
set left $logic
set pool [lmap inst $freed {expr {[in_channel [inst_center $inst]] ? [continue] : $inst}}]
foreach radius {5 10 20 30 40 60 80 100 150 200 300 400 600 1000} {
  if {$radius > $limit} {
    break
  }
  for {set round 0} {$round < 2} {incr round} {
    set aims [dict create]
    foreach inst $left {
      dict set aims $inst [clamp_aim [aim_point $inst $places]]
    }
    set chosen [reuse_pairs $left $pool [expr {$radius * $units}] $aims]
    set taken [dict create]
    foreach pair $chosen {
      lassign $pair inst old
      dict set places $inst [inst_center $old]
      dict set taken $inst 1
      dict set taken $old 1
      lappend pairs $pair
    }
    set left [lmap inst $left {expr {[dict exists $taken $inst] ? [continue] : $inst}}]
    set pool [lmap inst $pool {expr {[dict exists $taken $inst] ? [continue] : $inst}}]
    foreach inst $left {
      dict set places $inst [dict get $aims $inst]
    }
  }
  set line "radius $radius um: [llength $pairs] of [llength $logic] new logic cells take a freed cell"
  puts $out $line
  puts "reuse: $line"
}

# Cells without a stand-in start legalization from their last aim.
foreach inst $left {
  lassign [dict get $places $inst] x y
  $inst setLocation $x $y
}
# New flops keep the global placer's place, out of the channel.
foreach inst $created {
  if {[[$inst getMaster] isSequential] && [in_channel [inst_center $inst]]} {
    lassign [clamp_aim [inst_center $inst]] x y
    $inst setLocation $x $y
  }
}
set pairs [concat $pairs [reuse_pairs $core_flops $freed_flops [expr {100000 * $units}]]]

set reused {}
set reset_loads {}
set gone [dict create]
foreach pair $pairs {
  lassign $pair inst old
  set name [$inst getName]
  set flop [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$flop && $pin in {CLK SCD SCE}} {
      continue
    }
    if {$flop && $pin eq "Q"} {
      move_loads $net [[$old findITerm Q] getNet]
      continue
    }
    $iterm disconnect
    set old_pin [$old findITerm $pin]
    if {[$old_pin getNet] ne "NULL"} {
      $old_pin disconnect
    }
    $old_pin connect $net
  }
  if {$flop && [dict exists $flop_reset $name]} {
    set old_pin [$old findITerm RESET_B]
    if {[$old_pin getNet] ne "NULL"} {
      $old_pin disconnect
    }
    lappend reset_loads $old_pin
  }
  dict set gone $inst 1
  odb::dbInst_destroy $inst
  if {$flop} {
    # The stand-in takes the register name of the new flop.
    $old rename $name
  }
  lappend reused $old
}
set created [lmap inst $created {expr {[dict exists $gone $inst] ? [continue] : $inst}}]

set taken [dict create]
set counts [dict create]
foreach inst $reused {
  dict set taken $inst 1
  dict incr counts "[[$inst getMaster] getName] reused"
}
foreach inst [concat $freed $freed_flops] {
  dict incr counts [[$inst getMaster] getName]
}
puts $out "radius used: $limit um"
foreach master [lsort [lsearch -all -inline -not [dict keys $counts] {* reused}]] {
  set count_reused [expr {[dict exists $counts "$master reused"] ? [dict get $counts "$master reused"] : 0}]
  puts $out [format "%-22s freed %4d  reused %4d" $master [dict get $counts $master] $count_reused]
}
set kinds [dict create]
foreach inst $created {
  dict incr kinds [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $kinds]] {
  puts $out [format "%-22s added %4d" $master [dict get $kinds $master]]
}
close $out
puts "ECO a: [llength $reused] freed cells reused, [llength $created] new cells left"

# The freed cells left over are removed, so that their sites are free for legalization, except
# for buffers, which stand in for repair buffers later. The scan chain passes over a removed
# flop.
set freed_buffers {}
foreach inst [concat $freed $freed_flops] {
  if {[dict exists $taken $inst]} {
    continue
  }
  if {[is_buffer $inst] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend freed_buffers $inst
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    set scan_in [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
  }
  odb::dbInst_destroy $inst
}

# CLOCKS, RESETS AND SCAN
set open [dict create clk {} restore_clk {} queue_clk_0 {} queue_clk_1 {}]
set chain_flops {}
set queue_chain {}
set resets $reset_loads
foreach inst $created {
  set name [$inst getName]
  if {![dict exists $flop_clock $name]} {
    continue
  }
  dict lappend open [dict get $flop_clock $name] [$inst findITerm CLK]
  if {[dict exists $flop_reset $name]} {
    lappend resets [$inst findITerm RESET_B]
  }
  if {[string match u_delineator/* $name]} {
    lappend queue_chain $inst
  } else {
    lappend chain_flops $inst
  }
}
# As in ECO b, a new flop only takes a clock leaf whose latency lies within 0.1 ns of its
# reference register's. Leaves taken without that regard (run e08) included nets near the
# core tree's root, which took core_clk's spread at slow from 0.371 to 0.784 ns and gave hold
# misses of -0.248 ns between new flops and from them into the end update queue.
attach_to_tree [dict get $open clk] [register_net u_placer/s8_offset\[0\] CLK] CLK 0.1
attach_to_tree [dict get $open restore_clk] [register_net u_placer/restore_cursor\[0\] CLK] CLK 0.1
attach_to_tree $resets [register_net u_placer/eq_valid\[0\] RESET_B] RESET_B
for {set e 0} {$e < 2} {incr e} {
  attach_to_tree [dict get $open queue_clk_$e] [register_net "u_delineator/g_cursor_queue\[$e\].value\[0\]" CLK] CLK 0.1
}

set scan_enable {}
foreach inst [concat $chain_flops $queue_chain] {
  lappend scan_enable [$inst findITerm SCE]
}
attach_to_tree $scan_enable [register_net u_placer/s8_offset\[0\] SCE] SCE
stitch_scan $chain_flops core_clk
stitch_scan $queue_chain core_clk

# LEGALIZATION AND REPAIR
# Base cells that keep their master are locked, so only new and resized cells move. The mapped
# logic comes without buffers, so repair_design buffers the new and changed nets where their
# fanout or wire needs it, while the other nets are held. Setup repair then only sizes cells
# up. Hold is repaired after routing, on the extraction and on the changed nets only
# (eco/postroute.tcl with ECO_POSTROUTE_HOLD): on the placement estimate the clock tree of the
# base at 736ccc9, built of sg13g2_buf_4 and sg13g2_buf_8 leaves 400 um apart, reads skews that
# its extraction does not show, and a hold repair here found 952 endpoints, most of them on base
# paths, and added 865 buffers (trial on run r24's base), against 11 on release 1.1's base.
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
split_fanout $base_nets $created eco_a_
legalize_new $base_cells
# Each leaf that takes a new clock pin is judged by the slew at its pins on this database
# (eco/common.tcl, settle_clock_slews); ECO a's leaves may take several new pins.
settle_clock_slews "ECO a" [dict get $open clk] [register_net u_placer/s8_offset\[0\] CLK] 0.1 \
  $::eco_clock_slew_limit $::eco_clock_slew_reach
settle_clock_slews "ECO a" [dict get $open restore_clk] [register_net u_placer/restore_cursor\[0\] CLK] 0.1 \
  $::eco_clock_slew_limit $::eco_clock_slew_reach
for {set e 0} {$e < 2} {incr e} {
  settle_clock_slews "ECO a" [dict get $open queue_clk_$e] [register_net "u_delineator/g_cursor_queue\[$e\].value\[0\]" CLK] 0.1 \
    $::eco_clock_slew_limit $::eco_clock_slew_reach
}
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
report_worst_slack -max
report_worst_slack -min
legalize_new $base_cells

# REPAIR BUFFERS ON FREED BUFFERS
# A new buffer takes over a freed buffer of its master within 100 um, nearest pairs first, and
# the freed buffers left over are removed.
set new_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend new_buffers $inst
  }
}
set buffer_pairs [reuse_pairs $new_buffers $freed_buffers [expr {100 * $units}]]
set taken [dict create]
foreach pair $buffer_pairs {
  lassign $pair inst old
  foreach pin {A X} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$old findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  dict set taken $old 1
  lappend reused $old
}
foreach inst $freed_buffers {
  if {![dict exists $taken $inst]} {
    odb::dbInst_destroy $inst
  }
}
puts "ECO a: [llength $buffer_pairs] of [llength $new_buffers] new buffers take a freed buffer"
legalize_new $base_cells
check_placement -verbose
write_db $build_dir/7_eco_placed.odb

# ROUTING
# Every net with a new or changed pin loses its wires, so the router builds it again. A base
# net that only gains loads is routed again in its base guides and a branch, and every
# rerouted net takes its long runs on Metal4 and Metal5 (see lift_guides).
set changed [changed_nets $base_cells $base_nets]
set grown [grown_nets $base_cells $base_nets $changed]
set base_guides [snapshot_guides $grown]
set rerouted 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
set grid_x [[$block getGCellGrid] getGridX]
set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set joined 0
dict for {name net} $grown {
  if {![dict exists $base_guides $name]} {
    continue
  }
  set old_pins [dict get $base_nets $name]
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact -sorted $old_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] < 0} {
      lappend new_loads $iterm
    }
  }
  incr joined [restore_guides $net [dict get $base_guides $name] $new_loads $pitch]
}
puts "guides: [dict size $grown] nets only gain loads, $joined of them routed in their base guides and a branch"
set lifted 0
dict for {name net} $changed {
  if {[lift_guides $net $pitch [expr {5 * $pitch}]]} {
    incr lifted
  }
}
puts "guides: $lifted of the rerouted nets take their long runs two layers up"
filler_placement $fill_cells
global_connect

if {[catch {detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1} message]} {
  puts "guides: the router stopped ($message), so every rerouted net keeps all its guides"
  if {[info exists ::eco_unlifted_guides]} {
    dict for {name entries} $::eco_unlifted_guides {
      create_guides [$block findNet $name] $entries
    }
  }
  dict for {name net} $grown {
    if {[dict exists $base_guides $name]} {
      union_guides $net [dict get $base_guides $name]
    }
  }
  detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
}

# Rerouted nets can break the antenna rule again. Layer jumpers go in only where no net has
# detailed routes yet, so each pass places diodes.
check_antennas -report_violating_nets -report_file $build_dir/reports/eco_antenna_routed.txt
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  remove_fillers
  repair_antennas sg13g2_antennanp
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
write_db $build_dir/7_route.odb
report_changes "ECO a" $base_cells $rerouted 300 1 $build_dir/reports/eco_changes.txt [llength $reused]
